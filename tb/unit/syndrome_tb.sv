`timescale 1ns/1ps

module syndrome_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_write = 1'b0;
  logic         in_last = 1'b0;
  logic         in_pair = 1'b0;
  logic [7:0]   in_beat = '0;
  logic         claim_valid = 1'b0;
  logic         claim_pair = 1'b0;
  logic [1:0]   claim_tag = '0;
  logic [1:0]   pair_free;
  logic [1:0]   pair_full;
  logic [3:0]   pair_owner;
  logic         loc_take = 1'b0;
  logic         loc_take_pair = 1'b0;
  logic         loc_rd_valid = 1'b0;
  logic         loc_rd_pair = 1'b0;
  logic [7:0]   loc_rd_addr = '0;
  logic [127:0] loc_rd_data_p;
  logic [127:0] loc_rd_data_q;
  logic         eg_rd_valid = 1'b0;
  logic         eg_rd_pair = 1'b0;
  logic         eg_rd_q = 1'b0;
  logic [7:0]   eg_rd_addr = '0;
  logic [127:0] eg_rd_data;
  logic         eg_done = 1'b0;
  logic         eg_done_pair = 1'b0;

  always #0.5 clk = ~clk;

  scrb_syndrome dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_write      (in_write),
    .in_last       (in_last),
    .in_pair       (in_pair),
    .in_beat       (in_beat),
    .claim_valid   (claim_valid),
    .claim_pair    (claim_pair),
    .claim_tag     (claim_tag),
    .pair_free     (pair_free),
    .pair_full     (pair_full),
    .pair_owner    (pair_owner),
    .loc_take      (loc_take),
    .loc_take_pair (loc_take_pair),
    .loc_rd_valid  (loc_rd_valid),
    .loc_rd_pair   (loc_rd_pair),
    .loc_rd_addr   (loc_rd_addr),
    .loc_rd_data_p (loc_rd_data_p),
    .loc_rd_data_q (loc_rd_data_q),
    .eg_rd_valid   (eg_rd_valid),
    .eg_rd_pair    (eg_rd_pair),
    .eg_rd_q       (eg_rd_q),
    .eg_rd_addr    (eg_rd_addr),
    .eg_rd_data    (eg_rd_data),
    .eg_done       (eg_done),
    .eg_done_pair  (eg_done_pair)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // REFERENCE
  // Words are recorded when their write is requested. A read port's word is
  // due three edges after the request and is checked in that cycle and the
  // next, which is as long as the localizer uses it. The other port may read
  // the same macro later, so no longer hold is expected.
  logic [127:0] model [2][2][256];     // pair, macro (1 for S_Q), word
  logic [255:0] loc_pipe [2];
  logic [127:0] eg_pipe [2];
  logic [1:0]   loc_pending = '0;
  logic [1:0]   eg_pending = '0;
  logic [255:0] loc_expect;
  logic [127:0] eg_expect;
  int           loc_window = 0;
  int           eg_window = 0;
  int           loc_reads = 0;
  int           eg_reads = 0;

  always @(posedge clk) begin
    if (rst_n && in_valid && in_write) begin
      model[in_pair][0][in_beat] <= in_data[127:0];
      model[in_pair][1][in_beat] <= in_data[255:128];
    end
    loc_pending <= {loc_pending[0], loc_rd_valid};
    eg_pending <= {eg_pending[0], eg_rd_valid};
    loc_pipe[0] <= {model[loc_rd_pair][1][loc_rd_addr], model[loc_rd_pair][0][loc_rd_addr]};
    eg_pipe[0] <= model[eg_rd_pair][eg_rd_q][eg_rd_addr];
    loc_pipe[1] <= loc_pipe[0];
    eg_pipe[1] <= eg_pipe[0];
    loc_window <= (loc_window > 0) ? loc_window - 1 : 0;
    eg_window <= (eg_window > 0) ? eg_window - 1 : 0;
    if (loc_pending[1]) begin
      loc_expect <= loc_pipe[1];
      loc_window <= 2;
      loc_reads <= loc_reads + 1;
    end
    if (eg_pending[1]) begin
      eg_expect <= eg_pipe[1];
      eg_window <= 2;
      eg_reads <= eg_reads + 1;
    end
  end

  always @(negedge clk) begin
    if (loc_window > 0 && {loc_rd_data_q, loc_rd_data_p} !== loc_expect) begin
      fail($sformatf("localizer read data %h, expected %h", {loc_rd_data_q, loc_rd_data_p}, loc_expect));
    end
    if (eg_window > 0 && eg_rd_data !== eg_expect) begin
      fail("egress read data");
    end
  end

  // PAIR STATE REFERENCE
  typedef enum logic [1:0] {FREE, FILLING, FULL, BUSY} state_t;
  state_t     state [2] = '{FREE, FREE};
  logic [1:0] owner [2] = '{2'd2, 2'd3};

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 2; p++) begin
        if (pair_free[p] != (state[p] == FREE) || pair_full[p] != (state[p] == FULL) || pair_owner[2*p +: 2] != owner[p]) begin
          fail($sformatf("pair %0d state: free %b full %b owner %0d, expected %s owner %0d",
                         p, pair_free[p], pair_full[p], pair_owner[2*p +: 2], state[p].name(), owner[p]));
        end
      end
      if (claim_valid) begin
        state[claim_pair] <= FILLING;
        owner[claim_pair] <= claim_tag;
      end
      if (in_valid && in_last) begin
        state[in_pair] <= FULL;
      end
      if (loc_take) begin
        state[loc_take_pair] <= BUSY;
      end
      if (eg_done) begin
        state[eg_done_pair] <= FREE;
      end
    end
  end

  // FILL
  // Offsets drain in a random order, some as closed entries without a write,
  // and the fill ends with the last write or with a marker slot.
  int stripes = 8;
  int filled = 0;
  int localized = 0;
  int sent = 0;

  task automatic fill(input int index);
    logic       pair;
    int         order [256];
    logic [7:0] closed;
    bit         marker;
    pair = 1'(index);
    while (!pair_free[pair]) begin
      @(posedge clk);
    end
    claim_valid <= 1'b1;
    claim_pair <= pair;
    claim_tag <= 2'(index);
    @(posedge clk);
    claim_valid <= 1'b0;
    for (int b = 0; b < 256; b++) begin
      order[b] = b;
    end
    order.shuffle();
    closed = 8'($urandom);
    marker = $urandom_range(1);
    for (int b = 0; b < 256; b++) begin
      repeat ($urandom_range(3) == 0 ? $urandom_range(4) : 0) @(posedge clk);
      in_valid <= 1'b1;
      in_data <= {random_word(), random_word()};
      in_write <= order[b] != closed;
      in_last <= b == 255 && !marker;
      in_pair <= pair;
      in_beat <= 8'(order[b]);
      @(posedge clk);
      in_valid <= 1'b0;
    end
    if (marker) begin
      in_valid <= 1'b1;
      in_write <= 1'b0;
      in_last <= 1'b1;
      in_beat <= 8'($urandom);
      @(posedge clk);
      in_valid <= 1'b0;
    end
    in_last <= 1'b0;
    filled++;
  endtask

  // LOCALIZER READS
  task automatic localize(input int index);
    logic pair;
    pair = 1'(index);
    while (!(pair_full[pair] && pair_owner[2*pair +: 2] == 2'(index))) begin
      @(posedge clk);
    end
    loc_take <= 1'b1;
    loc_take_pair <= pair;
    @(posedge clk);
    loc_take <= 1'b0;
    for (int a = 0; a < 256; a++) begin
      loc_rd_valid <= 1'b1;
      loc_rd_pair <= pair;
      loc_rd_addr <= 8'(a);
      @(posedge clk);
      loc_rd_valid <= 1'b0;
      loc_rd_addr <= 8'($urandom);
      repeat ($urandom_range(1)) @(posedge clk);
    end
    repeat (3) @(posedge clk);
    localized++;
  endtask

  // EGRESS READS
  // With +conflict the first strip is read while the localizer is still
  // reading the same pair, and the unit's request checks must stop the run.
  task automatic send(input int index);
    logic pair;
    pair = 1'(index);
    if (index == 0 && $test$plusargs("conflict")) begin
      while (!loc_rd_valid) begin
        @(posedge clk);
      end
    end else begin
      while (localized <= index) begin
        @(posedge clk);
      end
    end
    eg_rd_q <= 1'($urandom_range(1));
    for (int a = 0; a < 256; a++) begin
      eg_rd_valid <= 1'b1;
      eg_rd_pair <= pair;
      eg_rd_addr <= 8'(a);
      @(posedge clk);
      eg_rd_valid <= 1'b0;
      eg_rd_addr <= 8'($urandom);
      repeat ($urandom_range(2) == 0 ? $urandom_range(3) : 0) @(posedge clk);
    end
    repeat (4) @(posedge clk);
    eg_done <= 1'b1;
    eg_done_pair <= pair;
    @(posedge clk);
    eg_done <= 1'b0;
    sent++;
  endtask

  // INTERLEAVED READS
  // With both pairs BUSY, each port reads a random pair and macro in every
  // cycle, one port at a time, so that the read data select is exercised
  // wherever it changes.
  task automatic interleave(input int first);
    fill(first);
    fill(first + 1);
    for (int p = 0; p < 2; p++) begin
      loc_take <= 1'b1;
      loc_take_pair <= 1'(p);
      @(posedge clk);
      loc_take <= 1'b0;
    end
    for (int i = 0; i < 400; i++) begin
      loc_rd_valid <= $urandom_range(3) != 0;
      loc_rd_pair <= 1'($urandom_range(1));
      loc_rd_addr <= 8'($urandom);
      @(posedge clk);
    end
    loc_rd_valid <= 1'b0;
    repeat (3) @(posedge clk);
    for (int i = 0; i < 400; i++) begin
      eg_rd_valid <= $urandom_range(3) != 0;
      eg_rd_pair <= 1'($urandom_range(1));
      eg_rd_q <= 1'($urandom_range(1));
      eg_rd_addr <= 8'($urandom);
      @(posedge clk);
    end
    eg_rd_valid <= 1'b0;
    repeat (3) @(posedge clk);
    for (int p = 0; p < 2; p++) begin
      eg_done <= 1'b1;
      eg_done_pair <= 1'(p);
      @(posedge clk);
      eg_done <= 1'b0;
    end
    repeat (2) @(posedge clk);
  endtask

  int unsigned watchdog = 0;

  always @(posedge clk) begin
    watchdog <= watchdog + 1;
    if (watchdog > 100000) begin
      $display("SYNDROME TB FAIL: watchdog");
      $fatal(1);
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    fork
      for (int i = 0; i < stripes; i++) begin
        fill(i);
      end
      for (int i = 0; i < stripes; i++) begin
        localize(i);
      end
      for (int i = 0; i < stripes; i++) begin
        send(i);
      end
    join
    repeat (5) @(posedge clk);
    interleave(stripes);
    if (pair_free != 2'b11) begin
      fail("pairs not free at the end");
    end

    if (loc_reads < 256 * stripes + 250 || eg_reads < 256 * stripes + 250) begin
      fail($sformatf("%0d localizer and %0d egress reads", loc_reads, eg_reads));
    end
    if (errors == 0) begin
      $display("SYNDROME TB PASS: %0d stripes, %0d reads", stripes, loc_reads + eg_reads);
    end else begin
      $display("SYNDROME TB FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
