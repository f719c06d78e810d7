`timescale 1ns/1ps

module window_timer_tb #(
  parameter int DEPTH = 8
);

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic             head_valid = 1'b0;
  logic [3:0]       head_member = 4'd0;
  logic [7:0]       head_beat = 8'd0;
  logic             head_pop;
  logic             head1_pop;
  logic             issue_valid [2];
  logic [DEPTH-1:0] issue_entry [2];
  logic [3:0]       tag_valid = 4'd0;
  logic [15:0]      tag_members = 16'd0;
  logic             alloc_valid = 1'b0;
  logic [1:0]       pair_free = 2'b11;
  logic             claim_valid;
  logic             claim_pair;
  logic [1:0]       claim_tag;
  logic             drain_valid;
  logic [DEPTH-1:0] drain_entry;
  logic             drain_write;
  logic             drain_last;
  logic             drain_pair;
  logic [7:0]       drain_beat;
  logic [19:0]      tag_flags;
  logic [23:0]      cfg_stripe_timeout = 24'd0;
  logic [1:0]       foreign_beat;

  // Port 1 stays idle and the entry timeout stays off, so only the stripe
  // timer can close an entry.
  scrb_window #(.DEPTH(DEPTH)) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .head0_valid        (head_valid),
    .head0_tag          (2'd0),
    .head0_member       (head_member),
    .head0_beat         (head_beat),
    .head0_pop          (head_pop),
    .head1_valid        (1'b0),
    .head1_tag          (2'd0),
    .head1_member       (4'd0),
    .head1_beat         (8'd0),
    .head1_pop          (head1_pop),
    .issue0_valid       (issue_valid[0]),
    .issue0_entry       (issue_entry[0]),
    .issue1_valid       (issue_valid[1]),
    .issue1_entry       (issue_entry[1]),
    .tag_valid          (tag_valid),
    .tag_members        (tag_members),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (2'd0),
    .pair_free          (pair_free),
    .claim_valid        (claim_valid),
    .claim_pair         (claim_pair),
    .claim_tag          (claim_tag),
    .drain_valid        (drain_valid),
    .drain_entry        (drain_entry),
    .drain_write        (drain_write),
    .drain_last         (drain_last),
    .drain_pair         (drain_pair),
    .drain_beat         (drain_beat),
    .tag_flags          (tag_flags),
    .cfg_entry_timeout  (16'd0),
    .cfg_stripe_timeout (cfg_stripe_timeout),
    .foreign_beat       (foreign_beat)
  );

  localparam logic [4:0] TIMEOUT = 5'b10000;
  localparam logic [23:0] LARGEST = 24'hFFFFFF;

  int errors = 0;
  int checks = 0;

  task automatic expect_true(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // SLOT MONITOR
  // Edges are taken from the simulation time and the long wait is a single
  // delay, which keeps the bench's own work small over 16.7 million cycles.
  int   closed_slots;
  int   written_slots;
  int   markers;
  int   first_close_edge;
  int   last_pop_edge;

  function automatic int edge_now();
    return int'($time / 1ns);
  endfunction

  always @(posedge clk) begin
    if (claim_valid)
      pair_free[claim_pair] <= 1'b0;
    if (head_valid && head_pop)
      last_pop_edge = edge_now();
    if (drain_valid && drain_last) begin
      markers++;
    end else if (drain_valid && drain_write) begin
      written_slots++;
    end else if (drain_valid) begin
      if (closed_slots == 0)
        first_close_edge = edge_now();
      closed_slots++;
    end
  end

  // STIMULUS
  task automatic send(input int member, input int beat);
    head_valid = 1'b1;
    head_member = 4'(member);
    head_beat = 8'(beat);
    do
      @(posedge clk);
    while (!head_pop);
    #0.1;
    head_valid = 1'b0;
  endtask

  // A 4-member stripe on tag 0 whose offsets 0 to 2 miss the stored P strip
  // and whose offset 3 completes, so a stripe timeout closes three slots.
  // The delay is counted in edges from the pop of the last beat to the first
  // closed slot, and is -1 when nothing closes by the setting plus 64 edges.
  task automatic stripe_timeout_delay(input logic [23:0] setting, output int delay);
    int wait_edges;
    rst_n = 1'b0;
    tag_valid = 4'd0;
    pair_free = 2'b11;
    cfg_stripe_timeout = setting;
    repeat (3) @(posedge clk);
    #0.1;
    closed_slots = 0;
    written_slots = 0;
    markers = 0;
    first_close_edge = -1;
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;

    alloc_valid = 1'b1;
    @(posedge clk);
    #0.1;
    alloc_valid = 1'b0;
    tag_valid[0] = 1'b1;
    tag_members[3:0] = 4'd3;

    for (int beat = 0; beat < 4; beat++) begin
      send(0, beat);
      send(1, beat);
      if (beat == 3)
        send(14, beat);
      send(15, beat);
    end

    wait_edges = int'(setting) + 64;
    #(wait_edges);
    delay = (closed_slots == 0) ? -1 : first_close_edge - last_pop_edge;
  endtask

  // LARGEST STRIPE TIMEOUT
  // The timer stops at its largest value, so the largest setting must still
  // close the stripe, at the same distance past its setting as a small one.
  int reference;
  int largest;

  initial begin
    stripe_timeout_delay(24'd300, reference);
    expect_true(reference > 300 && reference < 340, $sformatf("stripe timeout at 300 closed after %0d edges", reference));
    expect_true(closed_slots == 3 && written_slots == 1 && markers == 1 && tag_flags[4:0] == TIMEOUT,
                $sformatf("stripe timeout at 300 gave %0d closed slots, %0d markers and flags %b", closed_slots, markers, tag_flags[4:0]));

    stripe_timeout_delay(LARGEST, largest);
    expect_true(largest >= 0, "the stripe did not time out at the largest setting");
    expect_true(largest < 0 || largest - int'(LARGEST) == reference - 300,
                $sformatf("stripe timeout at the largest setting closed after %0d edges, expected %0d", largest, int'(LARGEST) + reference - 300));
    expect_true(closed_slots == 3 && written_slots == 1 && markers == 1 && tag_flags[4:0] == TIMEOUT,
                $sformatf("largest stripe timeout gave %0d closed slots, %0d markers and flags %b", closed_slots, markers, tag_flags[4:0]));

    if (errors == 0 && checks == 5)
      $display("window_timer_tb DEPTH=%0d: PASS (%0d checks, closed %0d edges after the last beat at the largest setting)", DEPTH, checks, largest);
    else
      $display("window_timer_tb DEPTH=%0d: FAIL (%0d errors, %0d checks)", DEPTH, errors, checks);
    $finish;
  end

endmodule
