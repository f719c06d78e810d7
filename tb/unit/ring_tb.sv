`timescale 1ns/1ps
module ring_tb;

  localparam int NODES = 2;
  localparam int REPLY_WAIT = 400;     // ring cycles before a packet counts as lost
  localparam int COUNTERS = 11;

  localparam logic [31:0] BLOCK_ID = 32'h5343_5242;

  // CLOCKS
  // The ring period is not a multiple of the core period, so the phase
  // between the domains moves by 0.3 ns every ring cycle.
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;

  // A run with a slow core clock (+core_period_ps=7100) checks that the ring
  // never relies on the core answering within one ring cycle. Core periods
  // above about 7.5 ns break the ring reset's minimum length, which counts on
  // the core side clearing a handshake within a few ring cycles.
  int  core_period_ps = 1000;
  real core_half_ns = 0.5;
  int  quiet = 43;                     // ring cycles for a resend to finish
  int  reset_hold = 10;                // ring cycles that cover both minimum reset lengths

  initial begin
    if ($value$plusargs("core_period_ps=%d", core_period_ps)) begin
      core_half_ns = real'(core_period_ps) / 2000.0;
    end
    quiet = 40 + (3 * core_period_ps) / 1000;
    reset_hold = 10 + (70 * core_period_ps) / 10300;
  end

  always #5.15 ring_clk = ~ring_clk;
  always #(core_half_ns) core_clk = ~core_clk;

  // RESETS
  logic [NODES-1:0] ring_rst_n = '0;
  logic [NODES-1:0] core_rst_n = '0;
  logic [NODES-1:0] ring_rst_q = '0;
  logic [NODES-1:0] core_rst_q = '0;

  always @(posedge ring_clk) begin
    ring_rst_q <= ring_rst_n;
  end

  always @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  // RING LINKS
  logic [NODES-1:0] in_valid;
  logic [NODES-1:0] in_ready;
  logic [31:0]      in_data [NODES];
  logic [NODES-1:0] out_valid;
  logic [NODES-1:0] out_ready;
  logic [31:0]      out_data [NODES];

  logic        host_valid = 1'b0;
  logic [31:0] host_data = 32'd0;
  logic        host_ready = 1'b1;
  bit          backpressure = 1'b0;

  assign in_valid[0] = host_valid;
  assign in_data[0] = host_data;
  assign in_valid[1] = out_valid[0];
  assign in_data[1] = out_data[0];
  assign out_ready[0] = in_ready[1];
  assign out_ready[1] = host_ready;

  // CROSSINGS AND CORE SIDE
  logic [NODES-1:0] x_req;
  logic [1:0]       x_op [NODES];
  logic [7:0]       x_addr [NODES];
  logic [35:0]      x_wdata [NODES];
  logic [NODES-1:0] x_ack;
  logic [31:0]      x_rdata [NODES];
  logic [NODES-1:0] x_err;

  logic [NODES-1:0] cfg_enable;
  logic [15:0]      cfg_entry_timeout [NODES];
  logic [23:0]      cfg_stripe_timeout [NODES];
  logic [3:0]       cfg_retry_limit [NODES];

  logic [NODES-1:0] push_valid;
  logic [31:0]      push_stripe [NODES];
  logic [3:0]       push_members [NODES];
  logic [NODES-1:0] push_accept;

  logic [NODES-1:0] commit_valid = '0;
  logic [2:0]       commit_verdict [NODES];
  logic [1:0]       notify_hit [NODES];
  logic [1:0]       foreign_beat [NODES];
  logic [3:0]       entry_valid [NODES];
  logic [2:0]       requeue_level [NODES];
  logic [3:0]       desc_level [NODES];

  int queue_count [NODES] = '{default: 0};
  bit [NODES-1:0] queue_drain = '0;

  for (genvar n = 0; n < NODES; n++) begin : g_node
    scrb_ring u_ring (
      .clk            (ring_clk),
      .rst_pin_n      (ring_rst_n[n]),
      .rst_n          (ring_rst_q[n]),
      .ring_in_valid  (in_valid[n]),
      .ring_in_ready  (in_ready[n]),
      .ring_in_data   (in_data[n]),
      .ring_out_valid (out_valid[n]),
      .ring_out_ready (out_ready[n]),
      .ring_out_data  (out_data[n]),
      .core_running   (core_rst_q[n]),
      .x_req          (x_req[n]),
      .x_op           (x_op[n]),
      .x_addr         (x_addr[n]),
      .x_wdata        (x_wdata[n]),
      .x_ack          (x_ack[n]),
      .x_rdata        (x_rdata[n]),
      .x_err          (x_err[n])
    );

    scrb_regs u_regs (
      .clk                (core_clk),
      .rst_n              (core_rst_q[n]),
      .x_req              (x_req[n]),
      .x_op               (x_op[n]),
      .x_addr             (x_addr[n]),
      .x_wdata            (x_wdata[n]),
      .x_ack              (x_ack[n]),
      .x_rdata            (x_rdata[n]),
      .x_err              (x_err[n]),
      .cfg_enable         (cfg_enable[n]),
      .cfg_entry_timeout  (cfg_entry_timeout[n]),
      .cfg_stripe_timeout (cfg_stripe_timeout[n]),
      .cfg_retry_limit    (cfg_retry_limit[n]),
      .push_valid         (push_valid[n]),
      .push_stripe        (push_stripe[n]),
      .push_members       (push_members[n]),
      .push_accept        (push_accept[n]),
      .desc_level         (desc_level[n]),
      .requeue_level      (requeue_level[n]),
      .entry_valid        (entry_valid[n]),
      .commit_valid       (commit_valid[n]),
      .commit_verdict     (commit_verdict[n]),
      .notify_hit         (notify_hit[n]),
      .foreign_beat       (foreign_beat[n])
    );

    assign push_accept[n] = queue_count[n] < 8;
    assign desc_level[n] = 4'(queue_count[n]);
  end

  // RESULT COUNT
  int passes = 0;
  int fails = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      fails++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // CORE MODEL
  // Counter events are driven on the falling core edge and counted on the
  // rising one, as the counters see them.
  bit [NODES-1:0] events_on = '0;
  logic [31:0] expected_count [NODES][COUNTERS];
  int push_pulses [NODES];
  logic [35:0] push_log [$];

  initial begin
    for (int n = 0; n < NODES; n++) begin
      commit_verdict[n] = 3'd0;
      notify_hit[n] = 2'd0;
      foreign_beat[n] = 2'd0;
      entry_valid[n] = 4'd0;
      requeue_level[n] = 3'd0;
      push_pulses[n] = 0;
      for (int c = 0; c < COUNTERS; c++) begin
        expected_count[n][c] = 32'd0;
      end
    end
  end

  always @(negedge core_clk) begin
    for (int n = 0; n < NODES; n++) begin
      if (events_on[n]) begin
        commit_valid[n] = $urandom_range(0, 2) == 0;
        commit_verdict[n] = 3'($urandom_range(0, 7));
        notify_hit[n] = 2'($urandom_range(0, 3));
        foreign_beat[n] = 2'($urandom_range(0, 3));
      end else begin
        commit_valid[n] = 1'b0;
        notify_hit[n] = 2'd0;
        foreign_beat[n] = 2'd0;
      end
    end
  end

  always @(posedge core_clk) begin
    for (int n = 0; n < NODES; n++) begin
      if (!core_rst_q[n]) begin
        for (int c = 0; c < COUNTERS; c++) begin
          expected_count[n][c] = 32'd0;
        end
        queue_count[n] <= 0;
      end else begin
        if (commit_valid[n]) begin
          expected_count[n][0] += 1;
          expected_count[n][1 + int'(commit_verdict[n])] += 1;
        end
        expected_count[n][9] += 32'(notify_hit[n][0]) + 32'(notify_hit[n][1]);
        expected_count[n][10] += 32'(foreign_beat[n][0]) + 32'(foreign_beat[n][1]);
        if (push_valid[n]) begin
          push_pulses[n]++;
          if (queue_count[n] < 8) begin
            push_log.push_back({push_members[n], push_stripe[n]});
            queue_count[n] <= queue_count[n] + 1;
          end
        end
        if (queue_drain[n]) begin
          queue_count[n] <= 0;
        end
      end
    end
  end

  // HOST RECEIVER
  // The host ready changes just after the rising edge, so every check on the
  // falling edge sees the value of the coming rising edge.
  logic [31:0] received [$];

  always @(posedge ring_clk) begin
    #1;
    host_ready = backpressure ? ($urandom_range(0, 2) != 0) : 1'b1;
  end

  always @(negedge ring_clk) begin
    if (out_valid[1] && host_ready) begin
      received.push_back(out_data[1]);
    end
  end

  // CROSSING LOG
  // Every rising x_req is logged as {node, op, address}.
  logic [11:0] request_log [$];
  logic [NODES-1:0] x_req_seen = '0;

  always @(negedge ring_clk) begin
    for (int n = 0; n < NODES; n++) begin
      if (x_req[n] && !x_req_seen[n]) begin
        request_log.push_back({n[1:0], x_op[n], x_addr[n]});
      end
    end
    x_req_seen = x_req;
  end

  // HANDSHAKE RULES
  logic [NODES-1:0] pin_seen = '0;
  logic [NODES-1:0] rst_seen = '0;
  logic [NODES-1:0] hold_valid = '0;
  logic [31:0]      hold_data [NODES];
  logic [NODES-1:0] held_req = '0;
  logic [1:0]       held_op [NODES];
  logic [7:0]       held_addr [NODES];
  logic [35:0]      held_wdata [NODES];
  int rule_fails = 0;

  task automatic rule(input bit condition, input string what);
    if (!condition) begin
      rule_fails++;
      if (rule_fails < 20) begin
        $display("RULE at %0t: %s", $time, what);
      end
    end
  endtask

  always @(negedge ring_clk) begin
    for (int n = 0; n < NODES; n++) begin
      if (!pin_seen[n]) begin
        rule(!in_ready[n], $sformatf("node %0d ring_in_ready high on an edge that sampled the reset pin low", n));
      end
      if (pin_seen[n] && !rst_seen[n]) begin
        rule(in_ready[n], $sformatf("node %0d ring_in_ready not raised by the edge that released the reset", n));
      end
      if (hold_valid[n] && rst_seen[n]) begin
        rule(out_valid[n] && (out_data[n] == hold_data[n]), $sformatf("node %0d dropped or changed a flit before it was taken", n));
      end
      if (held_req[n] && x_req[n] && rst_seen[n]) begin
        rule((x_op[n] == held_op[n]) && (x_addr[n] == held_addr[n]) && (x_wdata[n] == held_wdata[n]), $sformatf("node %0d changed a request while x_req was high", n));
      end
      hold_valid[n] = out_valid[n] && !out_ready[n];
      hold_data[n] = out_data[n];
      held_req[n] = x_req[n];
      held_op[n] = x_op[n];
      held_addr[n] = x_addr[n];
      held_wdata[n] = x_wdata[n];
      pin_seen[n] = ring_rst_n[n];
      rst_seen[n] = ring_rst_q[n];
    end
  end

  // Clock edges of the two domains never meet, so x_ack is stable here.
  for (genvar n = 0; n < NODES; n++) begin : g_request_rule
    always @(posedge x_req[n]) begin
      rule(!x_ack[n], $sformatf("node %0d raised x_req while x_ack was high", n));
    end
  end

  // REPLY HOLD
  // The node may take x_rdata and x_err at any ring edge from the rise of
  // x_ack until x_req falls, so neither may change at a core edge between.
  logic [NODES-1:0] reply_open = '0;
  logic [NODES-1:0] edge_req;
  logic [NODES-1:0] edge_ack;
  logic [NODES-1:0] edge_err;
  logic [31:0]      edge_rdata [NODES];

  always @(posedge core_clk) begin
    for (int n = 0; n < NODES; n++) begin
      edge_req[n] <= x_req[n];
      edge_ack[n] <= x_ack[n];
      edge_err[n] <= x_err[n];
      edge_rdata[n] <= x_rdata[n];
    end
  end

  always @(negedge core_clk) begin
    for (int n = 0; n < NODES; n++) begin
      if (reply_open[n] && edge_req[n]) begin
        rule((x_rdata[n] == edge_rdata[n]) && (x_err[n] == edge_err[n]),
             $sformatf("node %0d x_rdata or x_err changed between the rise of x_ack and the fall of x_req", n));
      end
      if (x_ack[n] && !edge_ack[n]) begin
        reply_open[n] = edge_req[n];
      end
      if (!x_req[n]) begin
        reply_open[n] = 1'b0;
      end
    end
  end

  // HOST ACCESS
  task automatic wait_accept(output bit ok);
    int waited;
    waited = 0;
    ok = 1'b1;
    while (!in_ready[0]) begin
      @(negedge ring_clk);
      waited++;
      if (waited > REPLY_WAIT) begin
        ok = 1'b0;
        return;
      end
    end
    @(negedge ring_clk);
  endtask

  task automatic send_packet(input logic [31:0] header, input logic [31:0] data, output bit ok);
    bit first_ok;
    @(negedge ring_clk);
    host_valid = 1'b1;
    host_data = header;
    wait_accept(first_ok);
    host_data = data;
    wait_accept(ok);
    ok = ok && first_ok;
    host_valid = 1'b0;
  endtask

  task automatic receive_packet(output logic [31:0] header, output logic [31:0] data, output bit ok, input int limit);
    int waited;
    waited = 0;
    while ((received.size() < 2) && (waited < limit)) begin
      @(negedge ring_clk);
      waited++;
    end
    ok = received.size() >= 2;
    header = 32'd0;
    data = 32'd0;
    if (ok) begin
      header = received.pop_front();
      data = received.pop_front();
    end
  endtask

  function automatic logic [31:0] request(input int hop, input bit write, input logic [7:0] addr);
    return {1'b0, write, 6'd0, 8'(hop), 8'd0, addr};
  endfunction

  function automatic logic [31:0] reply(input bit write, input bit error, input logic [7:0] addr);
    return {1'b1, write, error, 5'd0, 16'd0, addr};
  endfunction

  task automatic access(input int node, input bit write, input logic [7:0] addr, input logic [31:0] value,
                        output logic [31:0] header, output logic [31:0] data, output bit ok);
    bit sent;
    send_packet(request(node, write, addr), value, sent);
    receive_packet(header, data, ok, REPLY_WAIT);
    ok = ok && sent;
  endtask

  task automatic expect_read(input int node, input logic [7:0] addr, input bit error, input logic [31:0] value, input string what);
    logic [31:0] header;
    logic [31:0] data;
    bit ok;
    access(node, 1'b0, addr, $urandom(), header, data, ok);
    check(ok, {what, ": reply arrives"});
    check(header == reply(1'b0, error, addr), $sformatf("%s: reply header %08h", what, header));
    check(data == value, $sformatf("%s: read %08h, expected %08h", what, data, value));
  endtask

  task automatic expect_write(input int node, input logic [7:0] addr, input logic [31:0] value, input bit error, input string what);
    logic [31:0] header;
    logic [31:0] data;
    bit ok;
    access(node, 1'b1, addr, value, header, data, ok);
    check(ok, {what, ": reply arrives"});
    check(header == reply(1'b1, error, addr), $sformatf("%s: reply header %08h", what, header));
    check(data == value, $sformatf("%s: echoed %08h, expected %08h", what, data, value));
  endtask

  // EXPECTED CONFIGURATION
  logic        ring_enable [NODES];
  logic [15:0] ring_entry [NODES];
  logic [23:0] ring_stripe [NODES];
  logic [3:0]  ring_retry [NODES];
  logic [31:0] ring_desc [NODES];

  task automatic expect_defaults(input int node);
    ring_enable[node] = 1'b1;
    ring_entry[node] = 16'h1000;
    ring_stripe[node] = 24'h01_0000;
    ring_retry[node] = 4'h3;
    ring_desc[node] = 32'd0;
  endtask

  task automatic check_core_copy(input int node, input string what);
    check(cfg_enable[node] == ring_enable[node], $sformatf("%s: node %0d core CONTROL %0d", what, node, cfg_enable[node]));
    check(cfg_entry_timeout[node] == ring_entry[node], $sformatf("%s: node %0d core ENTRY_TIMEOUT %h", what, node, cfg_entry_timeout[node]));
    check(cfg_stripe_timeout[node] == ring_stripe[node], $sformatf("%s: node %0d core STRIPE_TIMEOUT %h", what, node, cfg_stripe_timeout[node]));
    check(cfg_retry_limit[node] == ring_retry[node], $sformatf("%s: node %0d core RETRY_LIMIT %h", what, node, cfg_retry_limit[node]));
  endtask

  task automatic check_ring_registers(input int node, input string what);
    expect_read(node, 8'h00, 1'b0, BLOCK_ID, {what, ": ID"});
    expect_read(node, 8'h01, 1'b0, {31'd0, ring_enable[node]}, {what, ": CONTROL"});
    expect_read(node, 8'h02, 1'b0, {16'd0, ring_entry[node]}, {what, ": ENTRY_TIMEOUT"});
    expect_read(node, 8'h03, 1'b0, {8'd0, ring_stripe[node]}, {what, ": STRIPE_TIMEOUT"});
    expect_read(node, 8'h04, 1'b0, {28'd0, ring_retry[node]}, {what, ": RETRY_LIMIT"});
    expect_read(node, 8'h05, 1'b0, ring_desc[node], {what, ": DESC_STRIPE"});
  endtask

  task automatic configure(input int node, input logic [31:0] control, input logic [31:0] entry,
                         input logic [31:0] stripe, input logic [31:0] retry, input string what);
    expect_write(node, 8'h01, control, 1'b0, {what, ": write CONTROL"});
    expect_write(node, 8'h02, entry, 1'b0, {what, ": write ENTRY_TIMEOUT"});
    expect_write(node, 8'h03, stripe, 1'b0, {what, ": write STRIPE_TIMEOUT"});
    expect_write(node, 8'h04, retry, 1'b0, {what, ": write RETRY_LIMIT"});
    ring_enable[node] = control[0];
    ring_entry[node] = entry[15:0];
    ring_stripe[node] = stripe[23:0];
    ring_retry[node] = retry[3:0];
  endtask

  // The log must hold exactly one resend for the node, in register order,
  // ahead of every other request of that node.
  task automatic check_resend(input int node, input string what);
    int found;
    found = 0;
    foreach (request_log[i]) begin
      if (int'(request_log[i][11:10]) == node) begin
        if (found < 4) begin
          check(request_log[i][9:0] == {2'd0, 8'(found + 1)}, $sformatf("%s: node %0d request %0d is %03h", what, node, found, request_log[i][9:0]));
        end
        found++;
      end
    end
    check(found >= 4, $sformatf("%s: node %0d sent %0d requests, expected the resend", what, node, found));
  endtask

  function automatic int requests_of(input int node);
    int found;
    found = 0;
    foreach (request_log[i]) begin
      if (int'(request_log[i][11:10]) == node) begin
        found++;
      end
    end
    return found;
  endfunction

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic core_reset(input int node, input int cycles);
    @(negedge core_clk);
    core_rst_n[node] = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n[node] = 1'b1;
  endtask

  task automatic check_counters(input int node, input string what);
    for (int c = 0; c < COUNTERS; c++) begin
      expect_read(node, 8'h10 + 8'(c), 1'b0, expected_count[node][c], $sformatf("%s: counter %02h", what, 8'h10 + 8'(c)));
    end
  endtask

  // WATCHDOG
  initial begin
    #5_000_000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passes, fails + 1);
    $fatal(1, "ring_tb watchdog");
  end

  // SEQUENCE
  initial begin
    logic [31:0] header;
    logic [31:0] data;
    bit ok;
    int sweep_errors;
    bit sweep_reset_done;
    int reply_errors;
    int reply_before;
    bit reply_first_before;
    bit reply_last_before;
    realtime reset_time;
    realtime capture_time;
    bit capture_done;

    $timeformat(-9, 1, " ns", 0);
    for (int n = 0; n < NODES; n++) begin
      expect_defaults(n);
    end

    // Power-up: both domains of both nodes in reset together.
    settle(reset_hold);
    ring_rst_n = '1;
    core_rst_n = '1;
    settle(quiet);
    for (int n = 0; n < NODES; n++) begin
      check_resend(n, "power-up");
      check_core_copy(n, "power-up");
      check_ring_registers(n, "power-up");
      expect_read(n, 8'h08, 1'b0, 32'd0, "power-up: RING_STATUS");
    end

    // Configuration writes with field masks, one node at a time.
    backpressure = 1'b1;
    request_log.delete();
    configure(0, 32'hFFFF_FFFE, 32'h0001_2345, 32'hABCD_EF12, 32'h0000_0017, "node 0 program");
    check_core_copy(0, "node 0 program");
    check_core_copy(1, "node 0 program leaves node 1");
    check_ring_registers(0, "node 0 program");
    check_ring_registers(1, "node 0 program leaves node 1");
    configure(1, 32'h0000_0000, 32'h0000_0042, 32'h0000_0777, 32'h0000_0005, "node 1 program");
    check_core_copy(1, "node 1 program");
    check_ring_registers(1, "node 1 program");
    check(request_log.size() == 8, $sformatf("program: %0d crossing requests for 8 configuration writes", request_log.size()));
    expect_write(0, 8'h05, 32'hCAFE_0001, 1'b0, "write DESC_STRIPE");
    ring_desc[0] = 32'hCAFE_0001;
    expect_read(0, 8'h05, 1'b0, 32'hCAFE_0001, "read DESC_STRIPE");

    // Errors, with no effect on any register.
    request_log.delete();
    expect_read(0, 8'h06, 1'b1, 32'd0, "read DESC_PUSH");
    expect_write(0, 8'h00, 32'h1234_5678, 1'b1, "write ID");
    expect_write(0, 8'h07, 32'h0000_00FF, 1'b1, "write STATUS");
    expect_write(0, 8'h08, 32'h0000_0001, 1'b1, "write RING_STATUS");
    expect_write(0, 8'h10, 32'h0000_0001, 1'b1, "write STRIPES");
    expect_write(1, 8'h1A, 32'h0000_0001, 1'b1, "write FOREIGN_BEATS");
    expect_read(0, 8'h09, 1'b1, 32'd0, "read 0x09");
    expect_read(1, 8'h0F, 1'b1, 32'd0, "read 0x0F");
    expect_read(0, 8'h1B, 1'b1, 32'd0, "read 0x1B");
    expect_read(0, 8'hFF, 1'b1, 32'd0, "read 0xFF");
    expect_write(0, 8'h09, 32'h0000_0001, 1'b1, "write 0x09");
    expect_write(1, 8'hFF, 32'h0000_0001, 1'b1, "write 0xFF");
    check(request_log.size() == 0, "error accesses do not cross to the core");
    check_ring_registers(0, "after errors");
    check_ring_registers(1, "after errors");
    check_core_copy(0, "after errors");

    // Forwarding: requests past the last node come back with the hop count
    // lowered by two, and a reply passes both nodes unchanged.
    send_packet(request(5, 1'b1, 8'h01), 32'h0000_0000, ok);
    receive_packet(header, data, ok, REPLY_WAIT);
    check(ok && (header == request(3, 1'b1, 8'h01)) && (data == 32'h0000_0000), $sformatf("request with hop 5 returns as %08h", header));
    send_packet({1'b1, 1'b0, 1'b1, 5'd0, 8'd7, 8'd0, 8'h42}, 32'hDEAD_BEEF, ok);
    receive_packet(header, data, ok, REPLY_WAIT);
    check(ok && (header == {1'b1, 1'b0, 1'b1, 5'd0, 8'd7, 8'd0, 8'h42}) && (data == 32'hDEAD_BEEF), "reply passes both nodes unchanged");
    send_packet({1'b0, 1'b0, 1'b1, 5'h1F, 8'd2, 8'hFF, 8'h00}, 32'h0BAD_F00D, ok);
    receive_packet(header, data, ok, REPLY_WAIT);
    check(ok && (header == {1'b0, 1'b0, 1'b1, 5'h1F, 8'd0, 8'hFF, 8'h00}) && (data == 32'h0BAD_F00D), "forwarding keeps every other header bit");
    check_ring_registers(0, "after forwarding");
    check_ring_registers(1, "after forwarding");

    // Counters and STATUS over the crossing.
    events_on = '1;
    settle(300);
    events_on = '0;
    settle(2);
    for (int n = 0; n < NODES; n++) begin
      check_counters(n, $sformatf("node %0d counters", n));
    end
    entry_valid[0] = 4'hA;
    requeue_level[0] = 3'd5;
    entry_valid[1] = 4'h3;
    requeue_level[1] = 3'd2;
    expect_read(0, 8'h07, 1'b0, {21'd0, 3'd5, 4'hA, 4'd0}, "node 0 STATUS");
    expect_read(1, 8'h07, 1'b0, {21'd0, 3'd2, 4'h3, 4'd0}, "node 1 STATUS");

    // Pushes: legal, too few members, and a full queue.
    push_log.delete();
    expect_write(0, 8'h06, 32'h0000_000F, 1'b0, "push N-1 15");
    expect_write(0, 8'h06, 32'hFFFF_FFF3, 1'b0, "push N-1 3");
    expect_write(0, 8'h06, 32'h0000_0002, 1'b1, "push N-1 2 refused");
    check(push_log.size() == 2, $sformatf("%0d pushes reach the queue", push_log.size()));
    if (push_log.size() == 2) begin
      check(push_log[0] == {4'd15, 32'hCAFE_0001}, $sformatf("first push %09h", push_log[0]));
      check(push_log[1] == {4'd3, 32'hCAFE_0001}, $sformatf("second push %09h", push_log[1]));
    end
    for (int i = 0; i < 6; i++) begin
      expect_write(0, 8'h06, 32'h0000_0007, 1'b0, $sformatf("fill push %0d", i));
    end
    expect_write(0, 8'h06, 32'h0000_0007, 1'b1, "push to a full queue");
    check(push_pulses[0] == 9, $sformatf("push_valid pulsed %0d times for 9 offered pushes", push_pulses[0]));
    expect_read(0, 8'h07, 1'b0, {21'd0, 3'd5, 4'hA, 4'd8}, "STATUS with a full queue");
    queue_drain[0] = 1'b1;
    repeat (2) @(negedge core_clk);
    queue_drain[0] = 1'b0;
    expect_read(0, 8'h07, 1'b0, {21'd0, 3'd5, 4'hA, 4'd0}, "STATUS after the queue drains");

    // Core reset alone: accesses during the reset, then the resend.
    events_on[0] = 1'b1;
    settle(quiet);
    request_log.delete();
    fork
      core_reset(0, 3000);
    join_none
    settle(8 + (2 * core_period_ps) / 10300);
    expect_read(0, 8'h08, 1'b0, 32'd1, "core reset: RING_STATUS");
    expect_read(0, 8'h07, 1'b1, 32'd0, "core reset: STATUS");
    expect_read(0, 8'h10, 1'b1, 32'd0, "core reset: STRIPES");
    expect_write(0, 8'h06, 32'h0000_0005, 1'b1, "core reset: push");
    expect_write(0, 8'h02, 32'h0000_0123, 1'b0, "core reset: write ENTRY_TIMEOUT");
    ring_entry[0] = 16'h0123;
    expect_read(0, 8'h00, 1'b0, BLOCK_ID, "core reset: ID");
    expect_read(1, 8'h07, 1'b0, {21'd0, 3'd2, 4'h3, 4'd0}, "core reset of node 0: node 1 STATUS");
    check(requests_of(0) == 0, "core reset: nothing crosses while the core is in reset");
    check(cfg_entry_timeout[0] == 16'h1000, "core reset: core copy at its reset value");
    wait (core_rst_n[0] == 1'b1);
    events_on[0] = 1'b0;
    // First access right as the core leaves reset: it is either refused or
    // served after the resend.
    access(0, 1'b0, 8'h10, 32'd0, header, data, ok);
    check(ok, "first access after core reset: reply arrives");
    if (header == reply(1'b0, 1'b0, 8'h10)) begin
      check_resend(0, "first access after core reset");
      check(requests_of(0) == 5, $sformatf("first access after core reset: %0d requests", requests_of(0)));
      check(data == expected_count[0][0], "first access after core reset: STRIPES");
    end else begin
      check(header == reply(1'b0, 1'b1, 8'h10), $sformatf("first access after core reset: header %08h", header));
    end
    settle(quiet);
    check_resend(0, "core reset");
    check_core_copy(0, "core reset");
    check_counters(0, "after core reset");
    expect_read(0, 8'h08, 1'b0, 32'd0, "after core reset: RING_STATUS");
    check_ring_registers(0, "after core reset");

    // Core reset in every phase of a crossing. A reply is either the right
    // value or an error, and the node always recovers with a resend.
    sweep_errors = 0;
    for (int delay = 0; delay < 40; delay++) begin
      bit push_case;
      bit write_case;
      int push_before;
      push_case = (delay % 3) == 2;
      write_case = (delay % 3) == 1;
      push_before = push_pulses[0];
      request_log.delete();
      sweep_reset_done = 1'b0;
      fork
        begin
          wait (x_req[0] == 1'b1);
          repeat (delay) @(negedge core_clk);
          core_reset(0, 64);
          sweep_reset_done = 1'b1;
        end
      join_none
      if (write_case) begin
        access(0, 1'b1, 8'h04, 32'(delay % 16), header, data, ok);
        check(ok, $sformatf("configuration write meets a core reset after %0d cycles: reply arrives", delay));
        check((header == reply(1'b1, 1'b0, 8'h04)) && (data == 32'(delay % 16)), $sformatf("configuration write meets a core reset after %0d: header %08h", delay, header));
        ring_retry[0] = 4'(delay % 16);
      end else if (push_case) begin
        access(0, 1'b1, 8'h06, 32'h0000_0009, header, data, ok);
        check(ok, $sformatf("push meets a core reset after %0d cycles: reply arrives", delay));
        check((header == reply(1'b1, 1'b0, 8'h06)) || (header == reply(1'b1, 1'b1, 8'h06)), $sformatf("push meets a core reset after %0d: header %08h", delay, header));
        check(data == 32'h0000_0009, "push meets a core reset: echo");
        if (header[29] == 1'b0) begin
          check(push_pulses[0] == push_before + 1, "push meets a core reset: a push without error reached the queue");
        end
      end else begin
        access(0, 1'b0, 8'h07, 32'd0, header, data, ok);
        check(ok, $sformatf("read meets a core reset after %0d cycles: reply arrives", delay));
        if (header == reply(1'b0, 1'b0, 8'h07)) begin
          check((data == {21'd0, 3'd5, 4'hA, 4'd0}) || (data == {21'd0, 3'd5, 4'hA, 4'd1}) || (data == 32'd0), $sformatf("read meets a core reset after %0d: data %08h", delay, data));
        end else begin
          check((header == reply(1'b0, 1'b1, 8'h07)) && (data == 32'd0), $sformatf("read meets a core reset after %0d: header %08h data %08h", delay, header, data));
        end
        if (delay == 0) begin
          check(header[29] == 1'b1, "core reset as the request rises ends with the error bit");
        end
      end
      sweep_errors += (!write_case && header[29]) ? 1 : 0;
      wait (sweep_reset_done);
      settle(quiet);
      check_core_copy(0, $sformatf("core reset after %0d cycles", delay));
      expect_read(0, 8'h07, 1'b0, {21'd0, 3'd5, 4'hA, 4'd0}, $sformatf("access after a core reset after %0d cycles", delay));
    end
    check_counters(0, "after the reset sweep");
    $display("core reset sweep: %0d of 27 reads and pushes ended with the error bit", sweep_errors);
    check((sweep_errors > 0) && (sweep_errors < 27), "core reset sweep reaches both outcomes");

    // Ring reset of node 0 while it holds a packet waiting on the core.
    // The packet is lost, the registers go back to their reset values, and
    // the resend gives the core the reset values too.
    configure(0, 32'h0, 32'h0000_0321, 32'h0000_4321, 32'h0000_0009, "before ring reset");
    check_core_copy(0, "before ring reset");
    request_log.delete();
    fork
      begin
        wait (x_req[0] == 1'b1);
        @(negedge ring_clk);
        ring_rst_n[0] = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n[0] = 1'b1;
      end
    join_none
    send_packet(request(0, 1'b0, 8'h11), 32'd0, ok);
    receive_packet(header, data, ok, 60);
    check(!ok, "ring reset while serving: the held packet is lost");
    expect_defaults(0);
    settle(quiet);
    check_core_copy(0, "after ring reset");
    check_ring_registers(0, "after ring reset");
    check_core_copy(1, "ring reset of node 0 leaves node 1");

    // First transfer after a ring reset: the host holds a header through
    // the reset, and the node takes it on the second edge after release.
    request_log.delete();
    @(negedge ring_clk);
    ring_rst_n[0] = 1'b0;
    @(negedge ring_clk);
    host_valid = 1'b1;
    host_data = request(0, 1'b0, 8'h07);
    repeat (3) @(negedge ring_clk);
    ring_rst_n[0] = 1'b1;
    check(!in_ready[0], "ring reset: ready low while the pin is low");
    @(negedge ring_clk);
    check(in_ready[0], "ring reset: ready high after the edge that samples the pin high");
    @(negedge ring_clk);
    host_data = 32'd0;
    wait_accept(ok);
    host_valid = 1'b0;
    receive_packet(header, data, ok, REPLY_WAIT);
    check(ok && (header == reply(1'b0, 1'b0, 8'h07)) && (data == {21'd0, 3'd5, 4'hA, 4'd0}), $sformatf("first access after ring reset: %08h %08h", header, data));
    check_resend(0, "first access after ring reset");
    check(requests_of(0) == 5, $sformatf("first access after ring reset: %0d requests", requests_of(0)));

    // Ring reset of node 1 alone with a reply from node 0 on its way: node
    // 0 holds the reply until node 1 takes it, so nothing is lost.
    request_log.delete();
    @(negedge ring_clk);
    ring_rst_n[1] = 1'b0;
    fork
      begin
        settle(30);
        ring_rst_n[1] = 1'b1;
      end
    join_none
    access(0, 1'b0, 8'h00, 32'd0, header, data, ok);
    check(ok && (header == reply(1'b0, 1'b0, 8'h00)) && (data == BLOCK_ID), "reply waits through a reset of the next node");
    expect_defaults(1);
    settle(quiet);
    check_resend(1, "ring reset of node 1");
    check_core_copy(1, "ring reset of node 1");
    check_ring_registers(1, "ring reset of node 1");

    // Both ring resets while a packet is between the nodes.
    configure(1, 32'h0, 32'h0000_0055, 32'h0000_0066, 32'h0000_0001, "before both ring resets");
    request_log.delete();
    fork
      begin
        wait (out_valid[0] && in_ready[1]);
        @(negedge ring_clk);
        ring_rst_n = '0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = '1;
      end
    join_none
    send_packet(request(1, 1'b0, 8'h10), 32'd0, ok);
    receive_packet(header, data, ok, 60);
    check(!ok, "both ring resets mid-packet: the packet is lost");
    expect_defaults(0);
    expect_defaults(1);
    settle(quiet);
    for (int n = 0; n < NODES; n++) begin
      check_resend(n, "both ring resets");
      check_core_copy(n, "both ring resets");
      check_ring_registers(n, "both ring resets");
    end

    // Every reset at once in mid-traffic.
    configure(0, 32'h0, 32'h0000_0077, 32'h0000_0088, 32'h0000_0002, "before full reset");
    events_on = '1;
    fork
      begin
        settle(3);
        ring_rst_n = '0;
        core_rst_n = '0;
        settle(reset_hold);
        ring_rst_n = '1;
        core_rst_n = '1;
      end
    join_none
    access(0, 1'b0, 8'h12, 32'd0, header, data, ok);
    settle(quiet);
    received.delete();
    events_on = '0;
    expect_defaults(0);
    settle(quiet);
    for (int n = 0; n < NODES; n++) begin
      check_core_copy(n, "full reset");
      check_counters(n, "full reset");
      check_ring_registers(n, "full reset");
    end

    // Core reset in each core cycle from the rise of x_ack for a STATUS read
    // to the node's capture of the reply. One descriptor is queued, so
    // STATUS holds 0x5A1 until the reset clears the queue, and a reply
    // without the error bit must carry that value.
    reply_errors = 0;
    reply_before = 0;
    for (int delay = 0; delay <= 40; delay++) begin
      expect_write(0, 8'h06, 32'h0000_0003, 1'b0, $sformatf("reply hold after %0d cycles: push", delay));
      sweep_reset_done = 1'b0;
      capture_done = 1'b0;
      fork
        begin
          wait (x_req[0] && (x_op[0] == 2'd1));
          wait (x_ack[0]);
          repeat (delay) @(negedge core_clk);
          core_reset(0, 64);
          sweep_reset_done = 1'b1;
        end
        begin
          wait (!core_rst_n[0]);
          reset_time = $realtime;
        end
        begin
          wait (out_valid[0]);
          capture_time = $realtime;
          capture_done = 1'b1;
        end
      join_none
      access(0, 1'b0, 8'h07, 32'd0, header, data, ok);
      check(ok, $sformatf("reply hold after %0d cycles: reply arrives", delay));
      check(((header == reply(1'b0, 1'b0, 8'h07)) && (data == {21'd0, 3'd5, 4'hA, 4'd1})) ||
            ((header == reply(1'b0, 1'b1, 8'h07)) && (data == 32'd0)),
            $sformatf("reply hold after %0d cycles: STATUS reply %08h %08h", delay, header, data));
      wait (sweep_reset_done && capture_done);
      if (reset_time < capture_time) begin
        reply_before++;
        reply_errors += header[29] ? 1 : 0;
      end
      if (delay == 0) begin
        reply_first_before = reset_time < capture_time;
      end
      reply_last_before = reset_time < capture_time;
      settle(quiet);
      expect_read(0, 8'h07, 1'b0, {21'd0, 3'd5, 4'hA, 4'd0}, $sformatf("access after a core reset %0d cycles after x_ack", delay));
    end
    $display("reply hold sweep: %0d of 41 resets began before the node took the reply, %0d of those replies had the error bit",
             reply_before, reply_errors);
    check(reply_first_before && !reply_last_before, "reply hold sweep covers every cycle from x_ack to the capture");
    check((reply_errors > 0) && (reply_errors < reply_before), "reply hold sweep reaches both outcomes before the capture");

    check(rule_fails == 0, $sformatf("%0d handshake rule violations", rule_fails));
    $display("%0d passed, %0d failed", passes, fails);
    if (fails != 0) begin
      $fatal(1, "ring_tb failed");
    end
    $finish;
  end

endmodule
