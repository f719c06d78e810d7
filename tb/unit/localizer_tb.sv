`timescale 1ns/1ps

module localizer_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   pair_full = 2'b00;
  logic [3:0]   pair_owner = 4'b1110;
  logic         loc_take;
  logic         loc_take_pair;
  logic [15:0]  tag_members = '0;
  logic         rd_valid;
  logic         rd_pair;
  logic [7:0]   rd_addr;
  logic [127:0] rd_data_p;
  logic [127:0] rd_data_q;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [1:0]   res_tag;
  logic         res_pair;
  logic [2:0]   res_verdict;
  logic [3:0]   res_z;
  logic [12:0]  res_bad_bytes;

  always #0.5 clk = ~clk;

  scrb_localizer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pair_full     (pair_full),
    .pair_owner    (pair_owner),
    .loc_take      (loc_take),
    .loc_take_pair (loc_take_pair),
    .tag_members   (tag_members),
    .rd_valid      (rd_valid),
    .rd_pair       (rd_pair),
    .rd_addr       (rd_addr),
    .rd_data_p     (rd_data_p),
    .rd_data_q     (rd_data_q),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_tag       (res_tag),
    .res_pair      (res_pair),
    .res_verdict   (res_verdict),
    .res_z         (res_z),
    .res_bad_bytes (res_bad_bytes)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // GF(2^8) ARITHMETIC
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow2(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent; i++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  // z by search: the exponent that takes S_P to S_Q
  function automatic int find_z(input logic [7:0] sp, input logic [7:0] sq);
    for (int z = 0; z < 255; z++) begin
      if (gf_mul(gf_pow2(z), sp) == sq) begin
        return z;
      end
    end
    return -1;
  endfunction

  // BUFFER MODEL
  logic [127:0] mem_p [2][256];
  logic [127:0] mem_q [2][256];
  logic [1:0]   pair_busy = 2'b00;
  logic [1:0]   read_delay = 2'b00;
  logic [7:0]   addr_delay [2];
  logic         pair_delay [2];

  always @(posedge clk) begin
    read_delay <= {read_delay[0], rd_valid};
    addr_delay[0] <= rd_addr;
    addr_delay[1] <= addr_delay[0];
    pair_delay[0] <= rd_pair;
    pair_delay[1] <= pair_delay[0];
    if (read_delay[1]) begin
      rd_data_p <= mem_p[pair_delay[1]][addr_delay[1]];
      rd_data_q <= mem_q[pair_delay[1]][addr_delay[1]];
    end
  end

  // TAKE AND READ CHECKS
  logic [1:0] expect_tag = 2'd0;
  int         read_count = 0;
  int         last_read_cycle = 0;
  int         cycle = 0;
  logic       read_pair;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && loc_take) begin
      if (!pair_full[loc_take_pair] || loc_take_pair != expect_tag[0] || pair_owner[2*loc_take_pair +: 2] != expect_tag) begin
        fail($sformatf("take of pair %0d out of order, expected tag %0d", loc_take_pair, expect_tag));
      end
      if (res_valid) begin
        fail("take while a result is held");
      end
      pair_full[loc_take_pair] <= 1'b0;
      pair_busy[loc_take_pair] <= 1'b1;
      expect_tag <= expect_tag + 2'd1;
      read_count <= 0;
      read_pair <= loc_take_pair;
    end
    if (rst_n && rd_valid) begin
      if (!pair_busy[rd_pair] || rd_pair != read_pair) begin
        fail("read of a pair that is not being localized");
      end
      if (rd_addr != 8'(read_count)) begin
        fail($sformatf("read address %0d, expected %0d", rd_addr, read_count));
      end
      if (read_count > 0 && cycle - last_read_cycle != 2) begin
        fail("reads are not every second cycle");
      end
      read_count <= read_count + 1;
      last_read_cycle <= cycle;
    end
  end

  // STRIPE PATTERNS
  typedef enum int {
    CLEAN, P_ONLY, Q_ONLY, DATA_Z, Z_AT_LIMIT, Z_LARGE, Z_MIXED, Z_MIXED_GROUP, Z_MIXED_LAST,
    P_AND_Q, BOTH_AND_P, BOTH_AND_Q, DENSE_Z, DENSE_P, LAST_BYTE, RANDOM
  } pattern_t;

  typedef struct {
    logic [1:0]  tag;
    logic [2:0]  verdict;
    logic [3:0]  z;
    logic [12:0] bad_bytes;
  } result_t;

  result_t    expected [$];
  logic [7:0] sp [4096];
  logic [7:0] sq [4096];

  function automatic logic [7:0] random_nonzero();
    return 8'($urandom_range(255, 1));
  endfunction

  function automatic int random_position();
    return $urandom_range(4095);
  endfunction

  task automatic make_pattern(input pattern_t pattern, input int members);
    int z;
    int other_z;
    int position;
    int count;
    for (int i = 0; i < 4096; i++) begin
      sp[i] = 8'h00;
      sq[i] = 8'h00;
    end
    z = $urandom_range(members - 3);
    other_z = (z + 1 + $urandom_range(members - 4)) % (members - 2);
    count = $urandom_range(40, 1);
    case (pattern)
      CLEAN: begin
      end
      P_ONLY: begin
        for (int i = 0; i < count; i++) begin
          sp[random_position()] = random_nonzero();
        end
      end
      Q_ONLY: begin
        for (int i = 0; i < count; i++) begin
          sq[random_position()] = random_nonzero();
        end
      end
      DATA_Z, Z_AT_LIMIT, Z_LARGE: begin
        if (pattern == Z_AT_LIMIT) begin
          z = members - 2;
        end else if (pattern == Z_LARGE) begin
          z = $urandom_range(254, members - 2);
        end
        for (int i = 0; i < count; i++) begin
          position = random_position();
          sp[position] = random_nonzero();
          sq[position] = gf_mul(gf_pow2(z), sp[position]);
        end
      end
      Z_MIXED, Z_MIXED_GROUP, Z_MIXED_LAST: begin
        for (int i = 0; i < count; i++) begin
          position = random_position();
          sp[position] = random_nonzero();
          sq[position] = gf_mul(gf_pow2(z), sp[position]);
        end
        if (pattern == Z_MIXED) begin
          position = random_position();
        end else if (pattern == Z_MIXED_GROUP) begin
          position = 8 * $urandom_range(511);
          sp[position + 7] = random_nonzero();
          sq[position + 7] = gf_mul(gf_pow2(z), sp[position + 7]);
          other_z = z ^ (1 << $urandom_range(3));
        end else begin
          position = 4095;
        end
        sp[position] = random_nonzero();
        sq[position] = gf_mul(gf_pow2(other_z), sp[position]);
      end
      P_AND_Q: begin
        sp[random_position()] = random_nonzero();
        position = random_position();
        sp[position] = 8'h00;
        sq[position] = random_nonzero();
      end
      BOTH_AND_P, BOTH_AND_Q: begin
        position = random_position();
        sp[position] = random_nonzero();
        sq[position] = gf_mul(gf_pow2(z), sp[position]);
        position = random_position();
        sp[position] = (pattern == BOTH_AND_P) ? random_nonzero() : 8'h00;
        sq[position] = (pattern == BOTH_AND_Q) ? random_nonzero() : 8'h00;
      end
      DENSE_Z: begin
        for (int i = 0; i < 4096; i++) begin
          sp[i] = random_nonzero();
          sq[i] = gf_mul(gf_pow2(z), sp[i]);
        end
      end
      DENSE_P: begin
        for (int i = 0; i < 4096; i++) begin
          sp[i] = random_nonzero();
        end
      end
      LAST_BYTE: begin
        sp[4095] = random_nonzero();
        sq[4095] = gf_mul(gf_pow2(z), sp[4095]);
      end
      default: begin
        for (int i = 0; i < 4096; i++) begin
          if ($urandom_range(15) == 0) begin
            sp[i] = 8'($urandom);
            sq[i] = 8'($urandom);
          end
        end
      end
    endcase
  endtask

  // Reference verdict, by the byte classes and a search for z
  function automatic result_t reference(input logic [1:0] tag, input int members);
    result_t result;
    bit      p_only;
    bit      q_only;
    bit      both;
    bit      split;
    int      z_ref;
    int      z;
    p_only = 0;
    q_only = 0;
    both = 0;
    split = 0;
    z_ref = -1;
    result.tag = tag;
    result.bad_bytes = '0;
    for (int i = 0; i < 4096; i++) begin
      if (sp[i] != 0 || sq[i] != 0) begin
        result.bad_bytes++;
      end
      if (sp[i] != 0 && sq[i] == 0) begin
        p_only = 1;
      end
      if (sp[i] == 0 && sq[i] != 0) begin
        q_only = 1;
      end
      if (sp[i] != 0 && sq[i] != 0) begin
        both = 1;
        z = find_z(sp[i], sq[i]);
        if (z_ref < 0) begin
          z_ref = z;
        end else if (z != z_ref) begin
          split = 1;
        end
      end
    end
    result.z = 4'd0;
    if (!p_only && !q_only && !both) begin
      result.verdict = 3'd0;
    end else if (p_only && !q_only && !both) begin
      result.verdict = 3'd1;
    end else if (!p_only && q_only && !both) begin
      result.verdict = 3'd2;
    end else if (!p_only && !q_only && both && !split && z_ref < members - 2) begin
      result.verdict = 3'd3;
      result.z = 4'(z_ref);
    end else begin
      result.verdict = 3'd4;
    end
    return result;
  endfunction

  // STRIPE SOURCE
  // Stripes are offered in tag order, with random gaps, so a later pair is
  // often full before the pair that the localizer must take next.
  pattern_t plan [$];
  int       verdict_seen [5];
  int       z_seen [16];

  task automatic offer(input int index, input pattern_t pattern);
    logic [1:0] tag;
    logic       pair;
    int         members;
    tag = 2'(index);
    pair = tag[0];
    members = $urandom_range(16, 4);
    while (pair_full[pair] || pair_busy[pair]) begin
      @(posedge clk);
    end
    make_pattern(pattern, members);
    for (int w = 0; w < 256; w++) begin
      for (int k = 0; k < 16; k++) begin
        mem_p[pair][w][8*k +: 8] = sp[16*w + k];
        mem_q[pair][w][8*k +: 8] = sq[16*w + k];
      end
    end
    expected.push_back(reference(tag, members));
    repeat ($urandom_range(pair ? 3 : 300)) @(posedge clk);
    tag_members[4*tag +: 4] <= 4'(members - 1);
    pair_owner[2*pair +: 2] <= tag;
    pair_full[pair] <= 1'b1;
    @(posedge clk);
  endtask

  // RESULT SINK
  // A result frees its pair, as the egress does once the stripe is sent.
  int      results = 0;
  result_t front;
  logic    held = 1'b0;
  logic [22:0] held_value;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && (!res_valid || {res_tag, res_pair, res_verdict, res_z, res_bad_bytes} != held_value)) begin
        fail($sformatf("result changed before it was accepted: %h to %h valid %b", held_value, {res_tag, res_pair, res_verdict, res_z, res_bad_bytes}, res_valid));
      end
      held <= res_valid && !res_ready;
      held_value <= {res_tag, res_pair, res_verdict, res_z, res_bad_bytes};
      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          fail("result with no stripe");
        end else begin
          front = expected.pop_front();
          if (res_tag != front.tag || res_pair != front.tag[0] || res_verdict != front.verdict || res_z != front.z || res_bad_bytes != front.bad_bytes) begin
            fail($sformatf("tag %0d: verdict %0d z %0d bad %0d, expected verdict %0d z %0d bad %0d",
                           res_tag, res_verdict, res_z, res_bad_bytes, front.verdict, front.z, front.bad_bytes));
          end
          verdict_seen[res_verdict]++;
          if (res_verdict == 3'd3) begin
            z_seen[res_z]++;
          end
        end
        if (read_count != 256) begin
          fail($sformatf("%0d reads for one stripe", read_count));
        end
        pair_busy[res_pair] <= 1'b0;
        results <= results + 1;
      end
      res_ready <= ($urandom_range(3) == 0);
    end
  end

  int          z_values;
  int unsigned watchdog = 0;

  always @(posedge clk) begin
    watchdog <= watchdog + 1;
    if (watchdog > 200000) begin
      $display("LOCALIZER TB FAIL: watchdog");
      $fatal(1);
    end
  end

  initial begin
    for (int round = 0; round < 2; round++) begin
      for (int p = CLEAN; p <= RANDOM; p++) begin
        plan.push_back(pattern_t'(p));
      end
    end
    for (int i = 0; i < 16; i++) begin
      plan.push_back(DATA_Z);
    end
    for (int i = 0; i < 4; i++) begin
      plan.push_back(Z_AT_LIMIT);
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int i = 0; i < plan.size(); i++) begin
      offer(i, plan[i]);
    end
    while (results < plan.size()) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (res_valid || expected.size() != 0) begin
      fail("results left over");
    end
    for (int v = 0; v < 5; v++) begin
      if (verdict_seen[v] == 0) begin
        fail($sformatf("verdict %0d never produced", v));
      end
    end
    $display("verdicts 0..4: %0d %0d %0d %0d %0d", verdict_seen[0], verdict_seen[1], verdict_seen[2], verdict_seen[3], verdict_seen[4]);
    z_values = 0;
    for (int z = 0; z < 16; z++) begin
      if (z_seen[z] != 0) begin
        z_values++;
      end
    end
    if (z_values < 6) begin
      fail($sformatf("only %0d values of z produced", z_values));
    end
    if (errors == 0) begin
      $display("LOCALIZER TB PASS: %0d stripes", results);
    end else begin
      $display("LOCALIZER TB FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
