`timescale 1ns/1ps

module window_tb #(
  parameter int DEPTH = 8
);

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic             head_valid [2];
  logic [1:0]       head_tag [2];
  logic [3:0]       head_member [2];
  logic [7:0]       head_beat [2];
  logic             head_pop [2];
  logic             issue_valid [2];
  logic [DEPTH-1:0] issue_entry [2];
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
  logic [15:0]      cfg_entry_timeout = 16'd0;
  logic [23:0]      cfg_stripe_timeout = 24'd0;
  logic [1:0]       foreign_beat;

  scrb_window #(.DEPTH(DEPTH)) dut (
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
    .cfg_entry_timeout  (cfg_entry_timeout),
    .cfg_stripe_timeout (cfg_stripe_timeout),
    .foreign_beat       (foreign_beat)
  );

  localparam logic [4:0] MEMBER = 5'b00001;
  localparam logic [4:0] LATE = 5'b00010;
  localparam logic [4:0] DUPLICATE = 5'b00100;
  localparam logic [4:0] ORDER = 5'b01000;
  localparam logic [4:0] TIMEOUT = 5'b10000;

  int errors = 0;
  int checks = 0;
  int edge_count = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic expect_true(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // PORT QUEUES
  // Each port keeps its beats in a queue. While the gate is low no head is
  // shown, so that beats can be lined up to meet in one cycle.
  typedef struct packed {
    logic [1:0] tag;
    logic [3:0] member;
    logic [7:0] beat;
  } beat_t;

  beat_t port_queue [2][$];
  bit    gate = 1'b1;
  int    pops [2];
  int    issues [2];

  function automatic void refresh();
    for (int port = 0; port < 2; port++) begin
      head_valid[port] = gate && port_queue[port].size() != 0;
      head_tag[port] = head_valid[port] ? port_queue[port][0].tag : 2'd0;
      head_member[port] = head_valid[port] ? port_queue[port][0].member : 4'd0;
      head_beat[port] = head_valid[port] ? port_queue[port][0].beat : 8'd0;
    end
  endfunction

  initial
    refresh();

  always begin
    @(posedge clk);
    #0.05;
    refresh();
  end

  task automatic open_gate(input bit value);
    gate = value;
    refresh();
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    for (int port = 0; port < 2; port++) begin
      if (issue_valid[port] && !(head_valid[port] && head_pop[port]))
        fail($sformatf("issue without a pop on port %0d", port));
      if (head_valid[port] && head_pop[port]) begin
        void'(port_queue[port].pop_front());
        pops[port]++;
        if (issue_valid[port])
          issues[port]++;
      end
    end
  end

  task automatic push(input int port, input int tag, input int member, input int beat);
    beat_t item;
    item.tag = 2'(tag);
    item.member = 4'(member);
    item.beat = 8'(beat);
    port_queue[port].push_back(item);
    refresh();
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic settle(input int limit = 200);
    int waited;
    waited = 0;
    while ((port_queue[0].size() != 0 || port_queue[1].size() != 0) && waited < limit) begin
      step();
      waited++;
    end
    step(8);
  endtask

  // LOCK TABLE AND PAIRS
  // pair_auto lets a pair return to FREE a while after its fill ends, as the
  // syndrome unit does. Tests that hold a pair clear it.
  bit          pair_auto = 1'b1;
  int          pair_hold = 20;
  int          pair_timer [2];
  bit          pair_filling [2];
  int          claims = 0;
  int          markers [2];
  int          closed_slots = 0;
  int          written_slots = 0;
  int          last_claim_edge = 0;
  logic [1:0]  last_claim_tag;
  int          foreign_count [2];

  always @(posedge clk) begin
    if (claim_valid) begin
      claims++;
      last_claim_edge = edge_count;
      last_claim_tag = claim_tag;
      if (!pair_free[claim_pair] || pair_filling[claim_pair] || claim_pair != claim_tag[0])
        fail($sformatf("claim of pair %0d for tag %0d while it is not free", claim_pair, claim_tag));
      pair_filling[claim_pair] = 1'b1;
      pair_free[claim_pair] <= 1'b0;
    end
    if (drain_valid) begin
      if (!pair_filling[drain_pair])
        fail($sformatf("slot for pair %0d, which is not filling", drain_pair));
      if (drain_last) begin
        if (drain_entry != '0)
          fail("marker slot with an entry");
        markers[drain_pair]++;
        pair_filling[drain_pair] = 1'b0;
        pair_timer[drain_pair] = 0;
      end else if (drain_write) begin
        written_slots++;
      end else begin
        closed_slots++;
      end
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (pair_auto && !pair_filling[pair] && !pair_free[pair]) begin
        pair_timer[pair]++;
        if (pair_timer[pair] >= pair_hold)
          pair_free[pair] <= 1'b1;
      end
    end
    for (int port = 0; port < 2; port++)
      foreign_count[port] += foreign_beat[port];
  end

  task automatic allocate(input int tag, input int members);
    alloc_valid = 1'b1;
    alloc_tag = 2'(tag);
    @(posedge clk);
    #0.1;
    alloc_valid = 1'b0;
    tag_valid[tag] = 1'b1;
    tag_members[4*tag +: 4] = 4'(members - 1);
  endtask

  task automatic restart();
    rst_n = 1'b0;
    port_queue[0].delete();
    port_queue[1].delete();
    open_gate(1'b1);
    tag_valid = 4'd0;
    pair_free = 2'b11;
    pair_auto = 1'b1;
    pair_filling[0] = 1'b0;
    pair_filling[1] = 1'b0;
    cfg_entry_timeout = 16'd0;
    cfg_stripe_timeout = 24'd0;
    step(3);
    claims = 0;
    markers[0] = 0;
    markers[1] = 0;
    closed_slots = 0;
    written_slots = 0;
    for (int port = 0; port < 2; port++) begin
      pops[port] = 0;
      issues[port] = 0;
    end
    rst_n = 1'b1;
    step();
  endtask

  function automatic logic [4:0] flags_of(input int tag);
    return tag_flags[5*tag +: 5];
  endfunction

  function automatic int member_code(input int members, input int index);
    if (index < members - 2)
      return index;
    return (index == members - 2) ? 14 : 15;
  endfunction

  // send every member of an offset, split over the two ports
  task automatic fill_offset(input int tag, input int members, input int beat, input int skip = -1);
    for (int index = 0; index < members; index++) begin
      if (member_code(members, index) != skip)
        push(index % 2, tag, member_code(members, index), beat);
    end
  endtask

  // DRAIN MONITOR
  // The monitor follows the member maps from the issues. It checks that an
  // entry drains at least one edge after its last beat, that completed
  // entries drain in the order of completion, that an offset drains once a
  // fill, and that no beat is issued to an entry of another offset.
  logic [15:0] model_map [DEPTH];
  logic [15:0] model_set [DEPTH];
  logic [1:0]  model_tag [DEPTH];
  logic [7:0]  model_beat [DEPTH];
  bit          model_used [DEPTH];
  int          model_complete [DEPTH];
  int          model_last_issue [DEPTH];
  bit          drained_once [4][256];

  function automatic logic [15:0] set_of(input int tag);
    logic [15:0] set;
    set = 16'hc000;
    for (int member = 0; member < 14; member++)
      set[member] = member <= int'(tag_members[4*tag +: 4]) - 2;
    return set;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++)
        model_used[k] = 1'b0;
      for (int tag = 0; tag < 4; tag++)
        for (int beat = 0; beat < 256; beat++)
          drained_once[tag][beat] = 1'b0;
    end else begin
      if (drain_valid && !drain_last) begin
        int k;
        k = -1;
        for (int index = 0; index < DEPTH; index++)
          if (drain_entry[index])
            k = index;
        if (k < 0 || !model_used[k]) begin
          fail("drain of an entry that is not in use");
        end else begin
          if (drain_beat != model_beat[k] || drain_pair != model_tag[k][0])
            fail($sformatf("drain of entry %0d shows offset %0d, expected %0d", k, drain_beat, model_beat[k]));
          if (drained_once[model_tag[k]][model_beat[k]])
            fail($sformatf("offset %0d of tag %0d drained twice", model_beat[k], model_tag[k]));
          drained_once[model_tag[k]][model_beat[k]] = 1'b1;
          if (edge_count - 1 < model_last_issue[k] + 1)
            fail($sformatf("entry %0d drained less than one edge after a beat", k));
          if (drain_write) begin
            if (model_complete[k] < 0)
              fail($sformatf("entry %0d drained with a write before it was complete", k));
            for (int j = 0; j < DEPTH; j++) begin
              if (j != k && model_used[j] && model_complete[j] >= 0
                  && (model_complete[j] < model_complete[k] || (model_complete[j] == model_complete[k] && j < k)))
                fail($sformatf("entry %0d drained ahead of entry %0d, which completed first", k, j));
            end
          end
          model_used[k] = 1'b0;
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (issue_valid[port]) begin
          int k;
          k = -1;
          for (int index = 0; index < DEPTH; index++)
            if (issue_entry[port][index])
              k = index;
          if ($countones(issue_entry[port]) != 1)
            fail("issue entry is not one-hot");
          if (!model_used[k]) begin
            model_used[k] = 1'b1;
            model_map[k] = '0;
            model_tag[k] = head_tag[port];
            model_beat[k] = head_beat[port];
            model_set[k] = set_of(head_tag[port]);
            model_complete[k] = -1;
          end else if (model_tag[k] != head_tag[port] || model_beat[k] != head_beat[port]) begin
            fail($sformatf("beat of offset %0d issued to entry %0d of offset %0d", head_beat[port], k, model_beat[k]));
          end
          if (model_map[k][head_member[port]])
            fail($sformatf("member %0d issued twice to entry %0d", head_member[port], k));
          model_map[k][head_member[port]] = 1'b1;
          model_last_issue[k] = edge_count;
          if (model_map[k] == model_set[k])
            model_complete[k] = edge_count;
        end
      end
    end
  end

  // SCENARIOS
  task automatic test_foreign();
    int earlier;
    restart();
    earlier = foreign_count[0];
    push(0, 1, 0, 0);
    settle();
    expect_true(pops[0] > 0 && port_queue[0].size() == 0, "foreign beat was not taken");
    expect_true(foreign_count[0] == earlier + 1, "foreign beat not reported");
    expect_true(issues[0] == 0 && tag_flags == 20'd0, "foreign beat was issued or flagged");
  endtask

  task automatic test_member();
    int earlier;
    restart();
    allocate(0, 4);
    earlier = issues[0];
    push(0, 0, 2, 0);
    push(0, 0, 13, 1);
    settle();
    expect_true(issues[0] == earlier, "member outside the stripe was issued");
    expect_true(flags_of(0) == MEMBER, $sformatf("flags %b after a member outside the stripe", flags_of(0)));
    expect_true(claims == 1 && last_claim_tag == 2'd0, "first beat, though dropped, did not claim the pair");
  endtask

  task automatic test_duplicate();
    int earlier;
    restart();
    allocate(0, 4);
    earlier = issues[0] + issues[1];
    push(0, 0, 0, 5);
    push(0, 0, 0, 5);
    settle();
    expect_true(issues[0] + issues[1] == earlier + 1, "repeated member was issued");
    expect_true(flags_of(0) == DUPLICATE, $sformatf("flags %b after a repeated member", flags_of(0)));

    // the same beat on both ports in one cycle
    open_gate(1'b0);
    push(0, 0, 1, 6);
    push(1, 0, 1, 6);
    step();
    earlier = issues[1];
    open_gate(1'b1);
    settle();
    expect_true(issues[1] == earlier, "port 1 copy of port 0's beat was issued");
  endtask

  task automatic test_share();
    logic [DEPTH-1:0] shared [2];
    restart();
    allocate(0, 4);
    open_gate(1'b0);
    push(0, 0, 0, 7);
    push(1, 0, 14, 7);
    step();
    open_gate(1'b1);
    #0.2;
    shared[0] = issue_entry[0];
    shared[1] = issue_entry[1];
    expect_true(issue_valid[0] && issue_valid[1] && shared[0] == shared[1], "two members of a new offset did not share one entry");
    settle();

    // two members of an offset that is already open
    open_gate(1'b0);
    push(0, 0, 1, 7);
    push(1, 0, 15, 7);
    step();
    open_gate(1'b1);
    #0.2;
    expect_true(issue_valid[0] && issue_valid[1] && issue_entry[0] == shared[0] && issue_entry[1] == shared[0],
                "two members of an open offset did not both hit its entry");
    settle();
    expect_true(written_slots == 1 && tag_flags == 20'd0, "shared offset did not drain once");
  endtask

  task automatic test_late();
    int earlier;
    restart();
    allocate(0, 4);

    // a repeated member at every delay after the beat that completes its offset
    for (int delay = 0; delay < 8; delay++) begin
      fill_offset(0, 4, 20 + delay, 15);
      settle();
      earlier = issues[0] + issues[1];
      push(0, 0, 15, 20 + delay);
      step(1 + delay);
      push(1, 0, 15, 20 + delay);
      settle();
      expect_true(issues[0] + issues[1] == earlier + 1, $sformatf("repeat %0d cycles after completion was issued", delay));
      expect_true((flags_of(0) & (LATE | DUPLICATE)) != 0, "repeat of a completed offset was not flagged");
      expect_true((flags_of(0) & ~(LATE | DUPLICATE)) == 0, $sformatf("flags %b after a repeated offset", flags_of(0)));
    end

    // a member of an offset drained long ago
    earlier = issues[0] + issues[1];
    push(0, 0, 0, 21);
    settle();
    expect_true(issues[0] + issues[1] == earlier, "beat of a drained offset was issued");
    expect_true((flags_of(0) & LATE) != 0, "beat of a drained offset not flagged late");
  endtask

  task automatic test_fill_end();
    restart();
    allocate(0, 4);
    for (int beat = 0; beat < 256; beat++)
      fill_offset(0, 4, beat);
    settle(3000);
    expect_true(markers[0] == 1 && tag_flags == 20'd0, $sformatf("%0d markers and flags %h after a full fill", markers[0], tag_flags));
    pair_auto = 1'b0;
    push(0, 0, 0, 3);
    settle();
    expect_true(flags_of(0) == LATE, "beat after the fill ended not flagged late");
  endtask

  task automatic test_order();
    restart();
    allocate(0, 4);
    allocate(1, 4);
    allocate(2, 4);
    push(0, 2, 0, 0);
    settle();
    expect_true(flags_of(2) == ORDER && claims == 0, "beat before the stripe two before it started not flagged order");
  endtask

  task automatic test_wait_for_pair();
    int claim_before;
    int held_pops;
    restart();
    allocate(0, 4);
    allocate(1, 4);
    allocate(2, 4);
    pair_auto = 1'b0;

    // tag 2 waits while tag 0 still fills
    fill_offset(0, 4, 0, 15);
    settle();
    push(1, 2, 0, 0);
    step(40);
    expect_true(port_queue[1].size() == 1, "beat taken while the stripe two before still fills");
    expect_true(flags_of(2) == 5'd0, "waiting beat was flagged");

    // tag 0 ends its fill on port 0, and the pair is then held
    push(0, 0, 15, 0);
    for (int beat = 1; beat < 256; beat++)
      for (int index = 0; index < 4; index++)
        push(0, 0, member_code(4, index), beat);
    while (port_queue[0].size() != 0)
      step();
    step(8);
    expect_true(markers[0] == 1 && !pair_free[0], "fill of tag 0 did not end");

    // an open entry of tag 1 must not time out while a head waits for a held pair
    cfg_entry_timeout = 16'd30;
    push(0, 1, 0, 9);
    held_pops = pops[1];
    step(100);
    expect_true(port_queue[1].size() == 1 && pops[1] == held_pops, "beat taken while its pair is held");
    expect_true(flags_of(1) == 5'd0 && closed_slots == 0, "entry timed out while a head waited for a held pair");

    // the pair is free again, tag 2 claims it, and both open entries time out
    claim_before = claims;
    pair_free[0] = 1'b1;
    step(3);
    expect_true(claims == claim_before + 1 && last_claim_tag == 2'd2 && port_queue[1].size() == 0, "waiting beat did not claim the free pair");
    step(40);
    expect_true(flags_of(1) == TIMEOUT && flags_of(2) == TIMEOUT && closed_slots == 2,
                $sformatf("entries did not time out once the wait ended (flags %b %b, %0d closed)", flags_of(1), flags_of(2), closed_slots));
  endtask

  task automatic test_full_window();
    int held_pops;
    restart();
    allocate(0, 16);
    for (int beat = 0; beat < DEPTH; beat++)
      push(0, 0, 0, beat);
    push(0, 0, 0, DEPTH);
    step(20);
    expect_true(port_queue[0].size() == 1, "beat taken with no free entry");
    held_pops = pops[0];
    for (int index = 1; index < 16; index++)
      push(1, 0, member_code(16, index), 3);
    step(30);
    expect_true(port_queue[0].size() == 0 && pops[0] == held_pops + 1, "waiting beat not placed once an entry drained");
    expect_true(written_slots == 1 && tag_flags == 20'd0, "full window did not drain one entry");
  endtask

  task automatic test_entry_timeout();
    restart();
    allocate(0, 4);
    cfg_entry_timeout = 16'd50;
    push(0, 0, 0, 40);
    settle();
    step(35);
    expect_true(closed_slots == 0, "entry closed early");
    step(20);
    expect_true(closed_slots == 1 && flags_of(0) == TIMEOUT, "entry did not time out");
    push(0, 0, 1, 40);
    settle();
    expect_true((flags_of(0) & LATE) != 0 && issues[0] == 1, "beat of a timed-out offset not flagged late");
  endtask

  task automatic test_stripe_timeout();
    restart();
    allocate(0, 4);
    cfg_stripe_timeout = 24'd200;
    for (int beat = 0; beat < 3; beat++)
      fill_offset(0, 4, beat, 14);
    fill_offset(0, 4, 3);
    settle();
    step(150);
    expect_true(markers[0] == 0 && closed_slots == 0, "stripe closed early");
    step(80);
    expect_true(closed_slots == 3 && written_slots == 1 && markers[0] == 1, $sformatf("stripe timeout gave %0d closed slots and %0d markers", closed_slots, markers[0]));
    expect_true(flags_of(0) == TIMEOUT, "stripe timeout not flagged");
    pair_auto = 1'b0;
    push(0, 0, 14, 0);
    settle();
    expect_true(flags_of(0) == (TIMEOUT | LATE), "beat after a stripe timeout not flagged late");

    // a stripe that never has a beat still ends its fill
    restart();
    allocate(0, 4);
    cfg_stripe_timeout = 24'd100;
    step(110);
    expect_true(claims == 1 && last_claim_tag == 2'd0 && markers[0] == 1, "stripe without beats did not claim and end its fill");
    expect_true(flags_of(0) == TIMEOUT, "stripe without beats not flagged");
  endtask

  task automatic test_two_claims();
    restart();
    allocate(0, 4);
    allocate(1, 4);
    open_gate(1'b0);
    push(0, 0, 0, 0);
    push(1, 1, 0, 0);
    step();
    open_gate(1'b1);
    #0.2;
    expect_true(claim_valid && claim_tag == 2'd0 && head_pop[0] && !head_pop[1], "first of two claims not taken alone");
    step();
    #0.2;
    expect_true(claim_valid && claim_tag == 2'd1 && head_pop[1], "second claim not taken in the next cycle");
    settle();
    expect_true(claims == 2, "two claims not counted");
  endtask

  task automatic test_flags_clear();
    restart();
    allocate(0, 4);
    push(0, 0, 3, 0);
    settle();
    expect_true(flags_of(0) == MEMBER, "flag not set");
    tag_valid[0] = 1'b0;
    allocate(0, 4);
    expect_true(flags_of(0) == 5'd0, "flags not cleared at allocation");
  endtask

  task automatic test_drain_order();
    restart();
    allocate(0, 4);
    allocate(1, 4);

    // entries 2 and 1 complete together and entry 0 one cycle later, so
    // entry 2 must drain ahead of entry 0
    for (int beat = 200; beat < 203; beat++)
      push(0, 0, 0, beat);
    for (int beat = 200; beat < 203; beat++) begin
      push(0, 0, 1, beat);
      push(0, 0, 14, beat);
    end
    settle();
    open_gate(1'b0);
    push(0, 0, 15, 202);
    push(1, 0, 15, 201);
    push(0, 0, 15, 200);
    step();
    open_gate(1'b1);
    settle();
    expect_true(written_slots == 3, "three entries did not drain");

    // entries complete in bursts from both ports, so the drain falls behind
    for (int round = 0; round < 30; round++) begin
      for (int beat = 0; beat < 6; beat++) begin
        push(0, 0, 0, 6 * round + beat);
        push(0, 0, 1, 6 * round + beat);
        push(1, 0, 14, 6 * round + beat);
      end
      open_gate(1'b0);
      for (int beat = 5; beat >= 0; beat--)
        push(beat % 2, 0, 15, 6 * round + beat);
      step();
      open_gate(1'b1);
      settle();
    end
    expect_true(written_slots == 183 && tag_flags == 20'd0, "burst of completions did not drain");
  endtask

  task automatic test_reset();
    restart();
    allocate(0, 16);
    for (int beat = 0; beat < DEPTH; beat++)
      push(0, 0, 0, beat);
    settle();
    restart();
    allocate(0, 4);
    for (int beat = 0; beat < 4; beat++)
      fill_offset(0, 4, beat);
    settle();
    expect_true(written_slots == 4 && claims == 1, "window did not start clean after a reset in mid-stripe");
  endtask

  initial begin
    test_foreign();
    test_member();
    test_duplicate();
    test_share();
    test_late();
    test_fill_end();
    test_order();
    test_wait_for_pair();
    test_full_window();
    test_entry_timeout();
    test_stripe_timeout();
    test_two_claims();
    test_flags_clear();
    test_drain_order();
    test_reset();

    if (errors == 0 && checks >= 40)
      $display("window_tb DEPTH=%0d: PASS (%0d checks)", DEPTH, checks);
    else
      $display("window_tb DEPTH=%0d: FAIL (%0d errors, %0d checks)", DEPTH, errors, checks);
    $finish;
  end

endmodule
