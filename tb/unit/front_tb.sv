`timescale 1ns/1ps

module front_tb #(
  parameter int DEPTH = 8
);

  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    rst_n <= rst_pin_n;

  // PORTS OF THE FRONT END
  logic             in_tvalid [2];
  logic             in_tready [2];
  logic [127:0]     in_tdata [2];
  logic [13:0]      in_tuser [2];
  logic             head_valid [2];
  logic [127:0]     head_data [2];
  logic [1:0]       head_tag [2];
  logic [3:0]       head_member [2];
  logic [7:0]       head_beat [2];
  logic             head_pop [2];
  logic             issue_valid [2];
  logic [DEPTH-1:0] issue_entry [2];
  logic [DEPTH-1:0] product_hit [2];
  logic [255:0]     product [2];

  logic [3:0]       tag_valid = 4'd0;
  logic [15:0]      tag_members = 16'd0;
  logic             alloc_valid = 1'b0;
  logic [1:0]       alloc_tag = 2'd0;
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
  logic [1:0]       foreign_beat;
  logic             out_valid;
  logic [255:0]     out_data;
  logic             out_write;
  logic             out_last;
  logic             out_pair;
  logic [7:0]       out_beat;

  for (genvar port = 0; port < 2; port++) begin : g_port
    scrb_ingress u_ingress (
      .clk         (clk),
      .rst_pin_n   (rst_pin_n),
      .rst_n       (rst_n),
      .in_tvalid   (in_tvalid[port]),
      .in_tready   (in_tready[port]),
      .in_tdata    (in_tdata[port]),
      .in_tuser    (in_tuser[port]),
      .head_valid  (head_valid[port]),
      .head_data   (head_data[port]),
      .head_tag    (head_tag[port]),
      .head_member (head_member[port]),
      .head_beat   (head_beat[port]),
      .head_pop    (head_pop[port])
    );

    scrb_gf_lanes #(.DEPTH(DEPTH)) u_lanes (
      .clk          (clk),
      .rst_n        (rst_n),
      .issue_valid  (issue_valid[port]),
      .issue_data   (head_data[port]),
      .issue_member (head_member[port]),
      .issue_entry  (issue_entry[port]),
      .product_hit  (product_hit[port]),
      .product      (product[port])
    );
  end

  scrb_window #(.DEPTH(DEPTH)) u_window (
    .clk                (clk),
    .rst_n              (rst_n),
    .head0_valid        (head_valid[0]),
    .head0_tag          (head_tag[0]),
    .head0_member       (head_member[0]),
    .head0_beat         (head_beat[0]),
    .head0_pop          (head_pop[0]),
    .head1_valid        (head_valid[1]),
    .head1_tag          (head_tag[1]),
    .head1_member       (head_member[1]),
    .head1_beat         (head_beat[1]),
    .head1_pop          (head_pop[1]),
    .issue0_valid       (issue_valid[0]),
    .issue0_entry       (issue_entry[0]),
    .issue1_valid       (issue_valid[1]),
    .issue1_entry       (issue_entry[1]),
    .tag_valid          (tag_valid),
    .tag_members        (tag_members),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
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
    .cfg_entry_timeout  (16'h1000),
    .cfg_stripe_timeout (24'h010000),
    .foreign_beat       (foreign_beat)
  );

  scrb_accum #(.DEPTH(DEPTH)) u_accum (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .hit0        (product_hit[0]),
    .product0    (product[0]),
    .hit1        (product_hit[1]),
    .product1    (product[1]),
    .drain_valid (drain_valid),
    .drain_entry (drain_entry),
    .drain_write (drain_write),
    .drain_last  (drain_last),
    .drain_pair  (drain_pair),
    .drain_beat  (drain_beat),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_write   (out_write),
    .out_last    (out_last),
    .out_pair    (out_pair),
    .out_beat    (out_beat)
  );

  // SOFTWARE GF(2^8)
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] shifted;
    logic [7:0] result;
    result = 8'd0;
    shifted = {1'b0, a};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        result = result ^ shifted[7:0];
      shifted = shifted << 1;
      if (shifted[8])
        shifted = shifted ^ 9'h11d;
    end
    return result;
  endfunction

  function automatic logic [255:0] contribution(input logic [127:0] data, input int member);
    logic [127:0] q_part;
    logic [7:0]   scale;
    scale = 8'd1;
    for (int step = 0; step < member && member < 14; step++)
      scale = gf_multiply(scale, 8'd2);
    for (int lane = 0; lane < 16; lane++)
      q_part[8*lane +: 8] = (member == 14) ? 8'd0 : gf_multiply(data[8*lane +: 8], (member == 15) ? 8'd1 : scale);
    return {q_part, (member == 15) ? 128'd0 : data};
  endfunction

  // WORKLOAD
  // Orders: granule (each port its own granule, member-major), staggered
  // (the same with port 1 over half a granule behind), lockstep (the same,
  // with both ports starting each granule together), split (both ports on
  // one granule, members shared out) and random (each granule on a random
  // port, its beats shuffled).
  typedef struct packed {
    logic         first;                 // first beat of a granule on its port
    logic         final_beat;            // last beat of a granule on its port
    logic [15:0]  stripe;
    logic [3:0]   member;
    logic [7:0]   beat;
    logic [127:0] data;
  } beat_t;

  string        order = "granule";
  int           stripes = 12;
  int           fixed_members = 16;
  int           hold_cycles = 513;
  int           gap_percent = 0;
  int           inject_percent = 0;
  bit           injected_duplicate [int];
  bit           injected_member [int];
  int           members [int];
  beat_t        port_queue [2][$];
  logic [255:0] expected [int];
  int           sent [int];
  int           total [int];
  bit           allocated [int];
  int           errors = 0;

  function automatic int members_of(input int stripe);
    return members[stripe];
  endfunction

  function automatic int member_code(input int stripe, input int index);
    int count;
    count = members_of(stripe);
    if (index < count - 2)
      return index;
    return (index == count - 2) ? 14 : 15;
  endfunction

  // A copy of a beat, or a beat of a member outside the stripe, is put in
  // with the granule. Neither may change the syndromes.
  task automatic add_beat(input int port, input int stripe, input int member, input int beat);
    beat_t item;
    beat_t copy;
    item.first = 1'b0;
    item.final_beat = 1'b0;
    item.stripe = 16'(stripe);
    item.member = 4'(member);
    item.beat = 8'(beat);
    for (int word = 0; word < 4; word++)
      item.data[32*word +: 32] = $urandom;
    port_queue[port].push_back(item);
    total[stripe]++;
    if (!expected.exists(256 * stripe + beat))
      expected[256 * stripe + beat] = '0;
    expected[256 * stripe + beat] ^= contribution(item.data, member);
    if (($urandom % 1000) < 10 * inject_percent) begin
      copy = item;
      if (members_of(stripe) < 16 && $urandom % 2 == 0) begin
        copy.member = 4'(members_of(stripe) - 2 + $urandom % (16 - members_of(stripe)));
        injected_member[stripe] = 1'b1;
      end else begin
        injected_duplicate[stripe] = 1'b1;
      end
      port_queue[port].push_back(copy);
      total[stripe]++;
    end
  endtask

  task automatic build_workload();
    for (int stripe = 0; stripe < stripes; stripe++) begin
      int count;
      count = (fixed_members != 0) ? fixed_members : 4 + ($urandom % 13);
      members[stripe] = count;
      sent[stripe] = 0;
      total[stripe] = 0;
      for (int granule = 0; granule < 64; granule++) begin
        int port;
        int slot [$];
        int mark [2];
        mark[0] = port_queue[0].size();
        mark[1] = port_queue[1].size();
        port = granule % 2;
        if (order == "random")
          port = $urandom % 2;
        if (order == "split") begin
          for (int index = 0; index < count; index++)
            for (int beat = 4 * granule; beat < 4 * granule + 4; beat++)
              add_beat(index % 2, stripe, member_code(stripe, index), beat);
        end else if (order == "random") begin
          for (int index = 0; index < 4 * count; index++)
            slot.push_back(index);
          slot.shuffle();
          foreach (slot[position])
            add_beat(port, stripe, member_code(stripe, slot[position] / 4), 4 * granule + slot[position] % 4);
        end else begin
          for (int index = 0; index < count; index++)
            for (int beat = 4 * granule; beat < 4 * granule + 4; beat++)
              add_beat(port, stripe, member_code(stripe, index), beat);
        end
        for (int side = 0; side < 2; side++) begin
          if (port_queue[side].size() > mark[side]) begin
            port_queue[side][mark[side]].first = 1'b1;
            port_queue[side][port_queue[side].size() - 1].final_beat = 1'b1;
          end
        end
      end
    end
  endtask

  // FETCH ENGINE
  // A stripe's first beat waits for its allocation and for the last beat
  // of the stripe requested two before it.
  int cycle = 0;
  int start_delay [2];

  int stall_cycles [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int port = 0; port < 2; port++) begin
      if (rst_n && head_valid[port] && !head_pop[port])
        stall_cycles[port]++;
    end
  end

  int granules_started [2];
  int granules_done [2];

  function automatic bit may_send(input int port, input beat_t item);
    int stripe;
    stripe = item.stripe;
    if (order == "lockstep" && item.first && granules_done[1 - port] < granules_started[port])
      return 1'b0;
    if (!allocated.exists(stripe))
      return 1'b0;
    if (stripe >= 2 && sent[stripe - 2] != total[stripe - 2])
      return 1'b0;
    return 1'b1;
  endfunction

  for (genvar port = 0; port < 2; port++) begin : g_source
    initial begin
      in_tvalid[port] = 1'b0;
      in_tdata[port] = '0;
      in_tuser[port] = '0;
    end

    always @(posedge clk) begin
      if (in_tvalid[port] && in_tready[port]) begin
        int stripe;
        stripe = port_queue[port][0].stripe;
        sent[stripe] = sent[stripe] + 1;
        if (port_queue[port][0].final_beat)
          granules_done[port]++;
        void'(port_queue[port].pop_front());
      end
      if (!in_tvalid[port] || in_tready[port]) begin
        in_tvalid[port] <= 1'b0;
        if (rst_n && cycle > start_delay[port] && port_queue[port].size() != 0 && ($urandom % 100) >= gap_percent) begin
          if (may_send(port, port_queue[port][0])) begin
            if (port_queue[port][0].first)
              granules_started[port]++;
            in_tvalid[port] <= 1'b1;
            in_tdata[port] <= port_queue[port][0].data;
            in_tuser[port] <= {2'(port_queue[port][0].stripe % 4), port_queue[port][0].member, port_queue[port][0].beat};
          end
        end
      end
    end
  end

  // LOCK TABLE AND REQUESTS
  int next_request = 0;
  int stripe_of_tag [4];

  always @(posedge clk) begin
    alloc_valid <= 1'b0;
    if (rst_n && !alloc_valid && next_request < stripes && !tag_valid[next_request % 4]) begin
      if (next_request >= 4)
        check_flags(next_request - 4);
      alloc_valid <= 1'b1;
      alloc_tag <= 2'(next_request % 4);
      tag_valid[next_request % 4] <= 1'b1;
      tag_members[4 * (next_request % 4) +: 4] <= 4'(members_of(next_request) - 1);
      stripe_of_tag[next_request % 4] = next_request;
      allocated[next_request] = 1'b1;
      next_request <= next_request + 1;
    end
  end

  // SYNDROME BUFFER PAIRS
  typedef enum logic [1:0] {FREE, FILLING, FULL, BUSY} pair_state_t;

  pair_state_t pair_state [2];
  int          pair_stripe [2];
  int          pair_timer [2];
  bit          written [2][256];
  int          slots [2];
  int          words_checked = 0;
  int          finished = 0;
  int          last_marker_cycle [int];

  initial begin
    pair_state[0] = FREE;
    pair_state[1] = FREE;
  end

  always @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (pair_state[pair] == FULL) begin
        pair_state[pair] = BUSY;
        pair_timer[pair] = 0;
      end else if (pair_state[pair] == BUSY) begin
        pair_timer[pair]++;
        if (pair_timer[pair] == 8)
          tag_valid[pair_stripe[pair] % 4] <= 1'b0;
        if (pair_timer[pair] == hold_cycles)
          pair_state[pair] = FREE;
      end
    end

    if (claim_valid) begin
      if (pair_state[claim_pair] != FREE || claim_pair != claim_tag[0]) begin
        errors++;
        $display("ERROR %0t: claim of pair %0d for tag %0d in state %s", $time, claim_pair, claim_tag, pair_state[claim_pair].name());
      end
      pair_state[claim_pair] = FILLING;
      pair_stripe[claim_pair] = stripe_of_tag[claim_tag];
      slots[claim_pair] = 0;
      for (int beat = 0; beat < 256; beat++)
        written[claim_pair][beat] = 1'b0;
    end

    if (out_valid) begin
      if (pair_state[out_pair] != FILLING) begin
        errors++;
        $display("ERROR %0t: drained slot for pair %0d in state %s", $time, out_pair, pair_state[out_pair].name());
      end else if (out_last) begin
        if (slots[out_pair] != 256) begin
          errors++;
          $display("ERROR %0t: stripe %0d ended after %0d slots", $time, pair_stripe[out_pair], slots[out_pair]);
        end
        last_marker_cycle[pair_stripe[out_pair]] = cycle;
        finished++;
        pair_state[out_pair] = FULL;
      end else begin
        slots[out_pair]++;
        if (!out_write || written[out_pair][out_beat]) begin
          errors++;
          $display("ERROR %0t: offset %0d of stripe %0d drained twice or closed", $time, out_beat, pair_stripe[out_pair]);
        end
        written[out_pair][out_beat] = 1'b1;
        words_checked++;
        if (out_data !== expected[256 * pair_stripe[out_pair] + out_beat]) begin
          errors++;
          if (errors < 10)
            $display("ERROR %0t: stripe %0d offset %0d syndromes %h expected %h", $time, pair_stripe[out_pair], out_beat,
                     out_data, expected[256 * pair_stripe[out_pair] + out_beat]);
        end
      end
    end

    pair_free <= {pair_state[1] == FREE, pair_state[0] == FREE};
  end

  task automatic check_flags(input int stripe);
    logic [4:0] flags;
    flags = tag_flags[5 * (stripe % 4) +: 5];
    if (flags[4:3] != 2'b00 || flags[0] != injected_member.exists(stripe) || (flags[2] | flags[1]) != injected_duplicate.exists(stripe)) begin
      errors++;
      $display("ERROR %0t: stripe %0d has flags %b, injected member %0d duplicate %0d", $time, stripe, flags,
               injected_member.exists(stripe), injected_duplicate.exists(stripe));
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && inject_percent == 0 && (tag_flags != 20'd0 || foreign_beat != 2'd0)) begin
      errors++;
      if (errors < 10)
        $display("ERROR %0t: flags %h foreign %b on legal traffic", $time, tag_flags, foreign_beat);
    end
  end

  // RUN
  initial begin
    int  last_progress;
    int  last_words;
    real per_stripe;

    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("stripes=%d", stripes));
    void'($value$plusargs("members=%d", fixed_members));
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("inject=%d", inject_percent));
    start_delay[0] = 0;
    start_delay[1] = (order == "staggered") ? 40 : 0;
    build_workload();

    repeat (4) @(posedge clk);
    #0.1;
    rst_pin_n = 1'b1;

    last_progress = cycle;
    last_words = 0;
    while (finished < stripes && cycle - last_progress < 20000) begin
      @(posedge clk);
      if (words_checked != last_words) begin
        last_words = words_checked;
        last_progress = cycle;
      end
    end
    repeat (10) @(posedge clk);

    for (int stripe = (stripes > 4) ? stripes - 4 : 0; stripe < stripes; stripe++)
      check_flags(stripe);

    if (finished < stripes) begin
      errors++;
      $display("ERROR: %0d of %0d stripes ended, no progress since cycle %0d", finished, stripes, last_progress);
    end

    // rate over the middle stripes, away from the start and the drain-out
    per_stripe = 0.0;
    if (finished == stripes && stripes >= 6) begin
      per_stripe = real'(last_marker_cycle[stripes - 2] - last_marker_cycle[1]) / real'(stripes - 3);
      $display("front_tb order=%s members=%0d DEPTH=%0d: stripe_cycles %0.1f, head stalls %0d and %0d cycles in %0d",
               order, fixed_members, DEPTH, per_stripe, stall_cycles[0], stall_cycles[1], cycle);
      if (fixed_members == 16 && gap_percent == 0 && order != "random" && per_stripe > 2100.0) begin
        errors++;
        $display("ERROR: %0.1f cycles a stripe is over 2,100", per_stripe);
      end
    end

    if (errors == 0 && words_checked == 256 * stripes)
      $display("front_tb order=%s DEPTH=%0d: PASS (%0d stripes, %0d words checked)", order, DEPTH, stripes, words_checked);
    else
      $display("front_tb order=%s DEPTH=%0d: FAIL (%0d errors, %0d words checked)", order, DEPTH, errors, words_checked);
    $finish;
  end

endmodule
