`timescale 1ns/1ps

module lock_tb;

  logic         clk = 1'b0;
  logic         rst_pin_n = 1'b0;
  logic         rst_n = 1'b0;
  logic         wn0_valid = 1'b0;
  logic         wn0_ready;
  logic [31:0]  wn0_stripe = '0;
  logic         wn0_ack;
  logic         wn0_hit;
  logic         wn1_valid = 1'b0;
  logic         wn1_ready;
  logic [31:0]  wn1_stripe = '0;
  logic         wn1_ack;
  logic         wn1_hit;
  logic         alloc_valid = 1'b0;
  logic [1:0]   alloc_tag = '0;
  logic [31:0]  alloc_stripe = '0;
  logic [3:0]   alloc_members = '0;
  logic [3:0]   alloc_retry = '0;
  logic         commit_valid = 1'b0;
  logic [1:0]   commit_tag = '0;
  logic [3:0]   cfg_retry_limit = 4'd3;
  logic [3:0]   entry_valid;
  logic [127:0] entry_stripe;
  logic [15:0]  entry_members;
  logic [15:0]  entry_retry;
  logic [3:0]   entry_stale_view;
  logic         requeue_valid;
  logic [31:0]  requeue_stripe;
  logic [3:0]   requeue_members;
  logic [3:0]   requeue_retry;
  logic [1:0]   notify_hit;

  always #0.5 clk = ~clk;

  // registered reset, as in the top
  always @(posedge clk) begin
    rst_n <= rst_pin_n;
  end

  scrb_lock dut (
    .clk              (clk),
    .rst_pin_n        (rst_pin_n),
    .rst_n            (rst_n),
    .wn0_valid        (wn0_valid),
    .wn0_ready        (wn0_ready),
    .wn0_stripe       (wn0_stripe),
    .wn0_ack          (wn0_ack),
    .wn0_hit          (wn0_hit),
    .wn1_valid        (wn1_valid),
    .wn1_ready        (wn1_ready),
    .wn1_stripe       (wn1_stripe),
    .wn1_ack          (wn1_ack),
    .wn1_hit          (wn1_hit),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_stripe     (alloc_stripe),
    .alloc_members    (alloc_members),
    .alloc_retry      (alloc_retry),
    .commit_valid     (commit_valid),
    .commit_tag       (commit_tag),
    .cfg_retry_limit  (cfg_retry_limit),
    .entry_valid      (entry_valid),
    .entry_stripe     (entry_stripe),
    .entry_members    (entry_members),
    .entry_retry      (entry_retry),
    .entry_stale_view (entry_stale_view),
    .requeue_valid    (requeue_valid),
    .requeue_stripe   (requeue_stripe),
    .requeue_members  (requeue_members),
    .requeue_retry    (requeue_retry),
    .notify_hit       (notify_hit)
  );

  int errors = 0;
  int edge_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endtask

  // REFERENCE
  // The table as the interface specification defines it: a notify at edge t
  // hits when an entry holds its stripe after every allocation, release and
  // reset at edges up to t.
  logic [3:0]  ref_valid = '0;
  logic [3:0]  ref_stale = '0;
  logic [31:0] ref_stripe [4];
  logic [3:0]  ref_members [4];
  logic [3:0]  ref_retry [4];

  logic        expect_set [2][4];      // answer due, by edge of the notify modulo 4
  logic        expect_hit [2][4];
  logic        ready_due = 1'b0;
  logic        requeue_due = 1'b0;
  logic [39:0] requeue_expected;
  logic        answers_known = 1'b0;

  int          notifies = 0;
  int          hits = 0;
  int          stale_records = 0;
  int          clean_records = 0;
  int          requeues = 0;
  int          hit_pulses = 0;
  logic        last_hit [2];           // answer of the latest notify on each port
  logic        last_stale;             // stale view at the latest commit

  initial begin
    for (int port = 0; port < 2; port++) begin
      for (int slot = 0; slot < 4; slot++) begin
        expect_set[port][slot] = 1'b0;
        expect_hit[port][slot] = 1'b0;
      end
    end
  end

  // One call is one rising edge. Inputs are set before the call, outputs are
  // checked here just before the edge that samples them.
  task automatic step();
    logic        ack [2];
    logic        hit [2];
    logic        valid_in [2];
    logic [31:0] stripe_in [2];
    logic        ready [2];
    logic        found;
    int          due;
    int          pulse;

    // let the inputs of this cycle settle
    #0.1;
    ack[0] = wn0_ack;
    ack[1] = wn1_ack;
    hit[0] = wn0_hit;
    hit[1] = wn1_hit;
    ready[0] = wn0_ready;
    ready[1] = wn1_ready;
    valid_in[0] = wn0_valid;
    valid_in[1] = wn1_valid;
    stripe_in[0] = wn0_stripe;
    stripe_in[1] = wn1_stripe;

    // ANSWERS SAMPLED AT THIS EDGE
    due = (edge_count + 1) % 4;
    pulse = (edge_count + 2) % 4;
    for (int port = 0; port < 2; port++) begin
      if (answers_known) begin
        if (ack[port] !== expect_set[port][due]) begin
          fail($sformatf("port %0d ack %b, expected %b", port, ack[port], expect_set[port][due]));
        end
        if (ack[port] === 1'b1 && hit[port] !== expect_hit[port][due]) begin
          fail($sformatf("port %0d hit %b, expected %b", port, hit[port], expect_hit[port][due]));
        end
        if (ack[port] === 1'b0 && hit[port] !== 1'b0) begin
          fail($sformatf("port %0d hit without ack", port));
        end
        if (notify_hit[port] !== (expect_set[port][pulse] & expect_hit[port][pulse])) begin
          fail($sformatf("port %0d notify_hit %b out of step with its answer", port, notify_hit[port]));
        end
        hit_pulses += int'(notify_hit[port] === 1'b1);
      end
      if (edge_count > 0 && ready[port] !== ready_due) begin
        fail($sformatf("port %0d ready %b, expected %b", port, ready[port], ready_due));
      end
      expect_set[port][due] = 1'b0;
      expect_hit[port][due] = 1'b0;
    end

    // TABLE VIEW AND REQUEUE
    if (rst_n) begin
      if (entry_valid !== ref_valid) begin
        fail($sformatf("entry_valid %b, expected %b", entry_valid, ref_valid));
      end
      for (int tag = 0; tag < 4; tag++) begin
        if (ref_valid[tag] && (entry_stripe[32*tag +: 32] !== ref_stripe[tag]
                               || entry_members[4*tag +: 4] !== ref_members[tag]
                               || entry_retry[4*tag +: 4] !== ref_retry[tag])) begin
          fail($sformatf("entry %0d fields differ", tag));
        end
      end
      if (requeue_valid !== requeue_due) begin
        fail($sformatf("requeue_valid %b, expected %b", requeue_valid, requeue_due));
      end
      if (requeue_due && {requeue_retry, requeue_members, requeue_stripe} !== requeue_expected) begin
        fail("requeue fields differ");
      end
    end
    requeue_due = 1'b0;
    if (rst_n && commit_valid) begin
      if (!ref_valid[commit_tag]) begin
        fail("bench commits a free entry");
      end
      last_stale = entry_stale_view[commit_tag];
      if (last_stale !== ref_stale[commit_tag]) begin
        fail($sformatf("record of tag %0d stale %b, expected %b", commit_tag, last_stale, ref_stale[commit_tag]));
      end
      requeue_due = ref_stale[commit_tag] && ref_retry[commit_tag] < cfg_retry_limit;
      requeue_expected = {ref_retry[commit_tag] + 4'd1, ref_members[commit_tag], ref_stripe[commit_tag]};
      requeues += int'(requeue_due);
      stale_records += int'(ref_stale[commit_tag]);
      clean_records += int'(!ref_stale[commit_tag]);
    end

    // TABLE AFTER THIS EDGE
    if (!rst_n) begin
      ref_valid = '0;
      ref_stale = '0;
    end else begin
      if (alloc_valid) begin
        if (ref_valid[alloc_tag]) begin
          fail("bench allocates a held entry");
        end
        ref_valid[alloc_tag] = 1'b1;
        ref_stale[alloc_tag] = 1'b0;
        ref_stripe[alloc_tag] = alloc_stripe;
        ref_members[alloc_tag] = alloc_members;
        ref_retry[alloc_tag] = alloc_retry;
      end
      if (commit_valid) begin
        ref_valid[commit_tag] = 1'b0;
        ref_stale[commit_tag] = 1'b0;
      end
    end

    // NOTIFIES ACCEPTED AT THIS EDGE
    for (int port = 0; port < 2; port++) begin
      if (valid_in[port] && ready[port]) begin
        found = 1'b0;
        for (int tag = 0; tag < 4; tag++) begin
          if (ref_valid[tag] && ref_stripe[tag] == stripe_in[port]) begin
            ref_stale[tag] = 1'b1;
            found = 1'b1;
          end
        end
        expect_set[port][edge_count % 4] = 1'b1;
        expect_hit[port][edge_count % 4] = found;
        last_hit[port] = found;
        notifies++;
        hits += int'(found);
      end
    end
    ready_due = rst_pin_n;

    @(posedge clk);
    edge_count++;
    if (edge_count == 4) begin
      answers_known = 1'b1;
    end
    @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step();
    end
  endtask

  task automatic notify(input int port, input logic [31:0] stripe);
    if (port == 0) begin
      wn0_valid = 1'b1;
      wn0_stripe = stripe;
    end else begin
      wn1_valid = 1'b1;
      wn1_stripe = stripe;
    end
  endtask

  task automatic allocate(input logic [1:0] tag, input logic [31:0] stripe, input logic [3:0] retry);
    alloc_valid = 1'b1;
    alloc_tag = tag;
    alloc_stripe = stripe;
    alloc_members = 4'(stripe[3:0] | 4'd3);
    alloc_retry = retry;
  endtask

  task automatic commit(input logic [1:0] tag);
    commit_valid = 1'b1;
    commit_tag = tag;
  endtask

  // Clear the one-cycle inputs after an edge.
  task automatic quiet();
    wn0_valid = 1'b0;
    wn1_valid = 1'b0;
    alloc_valid = 1'b0;
    commit_valid = 1'b0;
  endtask

  task automatic pulse_step();
    step();
    quiet();
  endtask

  task automatic check_answer(input int port, input logic hit_expected, input string name);
    logic ack;
    logic hit;
    ack = (port == 0) ? wn0_ack : wn1_ack;
    hit = (port == 0) ? wn0_hit : wn1_hit;
    if (ack !== 1'b1 || hit !== hit_expected) begin
      fail($sformatf("%s: port %0d answered ack %b hit %b, expected hit %b", name, port, ack, hit, hit_expected));
    end
  endtask

  task automatic check_stale(input logic expected, input string name);
    if (last_stale !== expected) begin
      fail($sformatf("%s: record stale %b, expected %b", name, last_stale, expected));
    end
  endtask

  // Release every entry in tag order, to start a case from an empty table.
  task automatic drain();
    for (int tag = 0; tag < 4; tag++) begin
      if (ref_valid[tag]) begin
        commit(2'(tag));
        pulse_step();
      end
    end
    idle(3);
  endtask

  // MEETING TABLE
  localparam logic [31:0] STRIPE_A = 32'h1234_0001;
  localparam logic [31:0] STRIPE_B = 32'h00ab_0002;
  localparam logic [31:0] STRIPE_C = 32'hffff_0003;

  task automatic meeting_cases();
    // allocation at edge t
    notify(0, STRIPE_A);
    allocate(2'd0, STRIPE_A, 4'd0);
    pulse_step();
    idle(2);
    check_answer(0, 1'b1, "allocation at t");
    commit(2'd0);
    pulse_step();
    check_stale(1'b1, "allocation at t");

    // allocation at edge t+1
    notify(1, STRIPE_A);
    pulse_step();
    allocate(2'd1, STRIPE_A, 4'd0);
    pulse_step();
    step();
    check_answer(1, 1'b0, "allocation at t+1");
    commit(2'd1);
    pulse_step();
    check_stale(1'b0, "allocation at t+1");

    // commit point at edge t
    allocate(2'd2, STRIPE_B, 4'd0);
    pulse_step();
    idle(2);
    notify(0, STRIPE_B);
    commit(2'd2);
    pulse_step();
    check_stale(1'b0, "commit at t");
    idle(2);
    check_answer(0, 1'b0, "commit at t");

    // commit point at edge t+1, through the compare stage
    allocate(2'd3, STRIPE_B, 4'd0);
    pulse_step();
    idle(2);
    notify(1, STRIPE_B);
    pulse_step();
    commit(2'd3);
    pulse_step();
    check_stale(1'b1, "commit at t+1");
    step();
    check_answer(1, 1'b1, "commit at t+1");

    // commit point at edge t+2, through the stale bit
    allocate(2'd0, STRIPE_C, 4'd0);
    pulse_step();
    notify(0, STRIPE_C);
    pulse_step();
    step();
    commit(2'd0);
    pulse_step();
    check_stale(1'b1, "commit at t+2");
    check_answer(0, 1'b1, "commit at t+2");
    idle(3);

    // both ports on one entry in one cycle, then in two cycles
    allocate(2'd1, STRIPE_A, 4'd0);
    pulse_step();
    notify(0, STRIPE_A);
    notify(1, STRIPE_A);
    pulse_step();
    idle(2);
    check_answer(0, 1'b1, "both ports, one cycle");
    check_answer(1, 1'b1, "both ports, one cycle");
    notify(1, STRIPE_A);
    pulse_step();
    notify(0, STRIPE_A);
    pulse_step();
    step();
    check_answer(1, 1'b1, "both ports, two cycles");
    step();
    check_answer(0, 1'b1, "both ports, two cycles");
    commit(2'd1);
    pulse_step();
    check_stale(1'b1, "both ports");

    // two entries hold the same stripe
    allocate(2'd2, STRIPE_B, 4'd0);
    pulse_step();
    allocate(2'd3, STRIPE_B, 4'd1);
    pulse_step();
    allocate(2'd0, STRIPE_C, 4'd0);
    pulse_step();
    notify(0, STRIPE_B);
    pulse_step();
    idle(2);
    check_answer(0, 1'b1, "two entries");
    commit(2'd2);
    pulse_step();
    check_stale(1'b1, "two entries, first");
    commit(2'd3);
    pulse_step();
    check_stale(1'b1, "two entries, second");
    commit(2'd0);
    pulse_step();
    check_stale(1'b0, "two entries, other stripe");

    // a notify for a stripe that no entry holds
    notify(1, STRIPE_C);
    pulse_step();
    idle(2);
    check_answer(1, 1'b0, "no entry");
    idle(2);
  endtask

  // RETRY LIMIT
  task automatic retry_cases();
    logic [1:0] tag;
    tag = 2'd1;
    for (int limit = 0; limit < 3; limit++) begin
      cfg_retry_limit = 4'(limit);
      for (int retry = 0; retry <= limit + 1; retry++) begin
        allocate(tag, STRIPE_A ^ 32'(retry), 4'(retry));
        pulse_step();
        notify(retry % 2, STRIPE_A ^ 32'(retry));
        pulse_step();
        idle(2);
        commit(tag);
        pulse_step();
        if (requeue_valid !== (retry < limit)) begin
          fail($sformatf("limit %0d retry %0d: requeue_valid %b", limit, retry, requeue_valid));
        end
        if (requeue_valid === 1'b1 && requeue_retry !== 4'(retry + 1)) begin
          fail($sformatf("limit %0d retry %0d: requeue retry %0d", limit, retry, requeue_retry));
        end
        step();
        tag = tag + 2'd1;
      end
    end

    // a record that is not stale never requeues
    cfg_retry_limit = 4'd15;
    allocate(tag, STRIPE_B, 4'd0);
    pulse_step();
    commit(tag);
    pulse_step();
    if (requeue_valid !== 1'b0) begin
      fail("requeue of a record that is not stale");
    end
    idle(3);
    cfg_retry_limit = 4'd3;
  endtask

  // CORE RESET
  // The notify taken at the edge that first samples the pin low still sees the
  // table, and is answered three edges later while the table is in reset.
  task automatic reset_cases();
    allocate(2'd0, STRIPE_A, 4'd0);
    pulse_step();
    allocate(2'd1, STRIPE_B, 4'd0);
    pulse_step();
    notify(0, STRIPE_A);
    pulse_step();
    notify(1, STRIPE_B);
    notify(0, STRIPE_C);
    rst_pin_n = 1'b0;
    pulse_step();
    if (wn0_ready !== 1'b0 || wn1_ready !== 1'b0) begin
      fail("ready still high after the first edge of reset");
    end
    notify(0, STRIPE_A);
    notify(1, STRIPE_A);
    step();
    check_answer(0, 1'b1, "notify before reset");
    step();
    check_answer(1, 1'b1, "notify at the reset edge");
    check_answer(0, 1'b0, "notify at the reset edge");
    step();
    if (wn0_ack !== 1'b0 || wn1_ack !== 1'b0) begin
      fail("answer for a notify offered during reset");
    end
    idle(60);
    quiet();
    rst_pin_n = 1'b1;
    notify(0, STRIPE_A);
    step();
    if (wn0_ready !== 1'b1) begin
      fail("ready did not rise at the first edge that samples the pin high");
    end
    // first transfer at the second edge after the pin rises
    notify(0, STRIPE_B);
    allocate(2'd0, STRIPE_B, 4'd0);
    pulse_step();
    idle(2);
    check_answer(0, 1'b1, "first notify after reset");
    if (entry_valid !== 4'b0001) begin
      fail("table not empty after reset");
    end
    drain();
  endtask

  // RANDOM TRAFFIC
  // Three stripe numbers over four entries, with notifies, allocations in tag
  // order, commits in tag order and resets of random length.
  task automatic random_traffic(input int cycles);
    logic [1:0]  next_tag;
    logic [1:0]  oldest;
    logic [31:0] stripes [3];
    int          reset_left;

    stripes[0] = STRIPE_A;
    stripes[1] = STRIPE_B;
    stripes[2] = STRIPE_C;
    next_tag = 2'd0;
    oldest = 2'd0;
    reset_left = 0;
    drain();
    for (int i = 0; i < cycles; i++) begin
      quiet();
      if ($urandom_range(99) < 45) begin
        notify(0, stripes[$urandom_range(2)]);
      end
      if ($urandom_range(99) < 45) begin
        notify(1, stripes[$urandom_range(2)]);
      end
      if (reset_left > 0) begin
        reset_left--;
        rst_pin_n = reset_left == 0;
      end else if ($urandom_range(999) < 3) begin
        rst_pin_n = 1'b0;
        reset_left = $urandom_range(8, 1);
      end
      if (rst_n && !ref_valid[next_tag] && $urandom_range(99) < 30) begin
        allocate(next_tag, stripes[$urandom_range(2)], 4'($urandom_range(3)));
        next_tag = next_tag + 2'd1;
      end
      if (rst_n && ref_valid[oldest] && !(alloc_valid && alloc_tag == oldest) && $urandom_range(99) < 25) begin
        commit(oldest);
        oldest = oldest + 2'd1;
      end
      cfg_retry_limit = 4'd2;
      step();
      if (!rst_n) begin
        next_tag = 2'd0;
        oldest = 2'd0;
      end
    end
    quiet();
    rst_pin_n = 1'b1;
    idle(4);
  endtask

  initial begin
    idle(6);
    rst_pin_n = 1'b1;
    idle(3);

    meeting_cases();
    retry_cases();
    reset_cases();
    random_traffic(40000);

    if (hit_pulses != hits) begin
      fail($sformatf("%0d notify_hit pulses for %0d hits", hit_pulses, hits));
    end
    $display("notifies %0d, hits %0d, stale records %0d, clean records %0d, requeues %0d",
             notifies, hits, stale_records, clean_records, requeues);
    if (errors == 0) begin
      $display("LOCK TB PASS: %0d edges", edge_count);
    end else begin
      $display("LOCK TB FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
