`timescale 1ns/1ps

module queue_tb;

  logic         clk = 1'b0;
  logic         rst_pin_n = 1'b0;
  logic         rst_n = 1'b0;
  logic         push_valid = 1'b0;
  logic [31:0]  push_stripe = '0;
  logic [3:0]   push_members = '0;
  logic         push_accept;
  logic         requeue_valid = 1'b0;
  logic [31:0]  requeue_stripe = '0;
  logic [3:0]   requeue_members = '0;
  logic [3:0]   requeue_retry = '0;
  logic         cfg_enable = 1'b1;
  logic [3:0]   entry_valid = '0;
  logic         fr_valid;
  logic         fr_ready = 1'b0;
  logic [31:0]  fr_stripe;
  logic [3:0]   fr_members;
  logic [1:0]   fr_tag;
  logic         alloc_valid;
  logic [1:0]   alloc_tag;
  logic [31:0]  alloc_stripe;
  logic [3:0]   alloc_members;
  logic [3:0]   alloc_retry;
  logic [3:0]   desc_level;
  logic [2:0]   requeue_level;

  always #0.5 clk = ~clk;

  // registered reset, as in the top
  always @(posedge clk) begin
    rst_n <= rst_pin_n;
  end

  scrb_queue dut (
    .clk             (clk),
    .rst_pin_n       (rst_pin_n),
    .rst_n           (rst_n),
    .push_valid      (push_valid),
    .push_stripe     (push_stripe),
    .push_members    (push_members),
    .push_accept     (push_accept),
    .requeue_valid   (requeue_valid),
    .requeue_stripe  (requeue_stripe),
    .requeue_members (requeue_members),
    .requeue_retry   (requeue_retry),
    .cfg_enable      (cfg_enable),
    .entry_valid     (entry_valid),
    .fr_valid        (fr_valid),
    .fr_ready        (fr_ready),
    .fr_stripe       (fr_stripe),
    .fr_members      (fr_members),
    .fr_tag          (fr_tag),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (alloc_tag),
    .alloc_stripe    (alloc_stripe),
    .alloc_members   (alloc_members),
    .alloc_retry     (alloc_retry),
    .desc_level      (desc_level),
    .requeue_level   (requeue_level)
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
  // Requests as the interface specification orders them: requeues ahead of
  // descriptors, each queue in its own order, tags 0, 1, 2, 3, 0 and a request
  // raised whenever the next tag's entry is free and a stripe waits. A
  // requeue counts from the edge at which requeue_valid is sampled.
  typedef struct packed {
    logic [3:0]  retry;
    logic [3:0]  members;
    logic [31:0] stripe;
  } request_t;

  request_t   desc_fifo [$];
  request_t   requeue_fifo [$];
  request_t   held [4];                // request of each allocated tag
  logic       exp_valid = 1'b0;
  request_t   exp_request;
  logic [1:0] exp_tag = 2'd0;
  logic [1:0] next_tag = 2'd0;
  logic [1:0] oldest = 2'd0;
  logic       started = 1'b0;

  int         requests = 0;
  int         requeue_requests = 0;
  int         held_cycles = 0;
  int         bypasses = 0;
  int         refusals = 0;
  int         max_requeue_level = 0;
  request_t   last_request;

  // One call is one rising edge. Inputs are set before the call.
  task automatic step();
    logic     source;
    logic     arrival_taken;
    logic     load;
    logic     transfer;
    request_t pick;

    // let the inputs of this cycle settle
    #0.1;
    // OUTPUTS BEFORE THE EDGE
    if (started) begin
      if (fr_valid !== exp_valid) begin
        fail($sformatf("fr_valid %b, expected %b", fr_valid, exp_valid));
      end
      if (exp_valid && ({alloc_retry, fr_members, fr_stripe} !== exp_request || fr_tag !== exp_tag)) begin
        fail($sformatf("request tag %0d stripe %h retry %0d, expected tag %0d stripe %h retry %0d",
                       fr_tag, fr_stripe, alloc_retry, exp_tag, exp_request.stripe, exp_request.retry));
      end
      if (alloc_valid !== (fr_valid & fr_ready) || alloc_tag !== fr_tag || alloc_stripe !== fr_stripe
          || alloc_members !== fr_members) begin
        fail("alloc_* differ from the fetch request transfer");
      end
      if (rst_n && push_accept !== (desc_fifo.size() != 8 && push_members >= 4'd3)) begin
        fail($sformatf("push_accept %b with %0d descriptors and N-1 %0d", push_accept, desc_fifo.size(), push_members));
      end
      if (rst_n && (desc_level !== 4'(desc_fifo.size()) || requeue_level !== 3'(requeue_fifo.size()))) begin
        fail($sformatf("levels %0d %0d, expected %0d %0d", desc_level, requeue_level, desc_fifo.size(),
                       requeue_fifo.size()));
      end
    end
    if (requeue_level > max_requeue_level) begin
      max_requeue_level = requeue_level;
    end

    // EDGE
    transfer = exp_valid & fr_ready;
    load = 1'b0;
    if (!rst_n) begin
      desc_fifo.delete();
      requeue_fifo.delete();
      next_tag = 2'd0;
      oldest = 2'd0;
    end else begin
      if (transfer) begin
        held[exp_tag] = exp_request;
      end
      source = requeue_fifo.size() != 0 || requeue_valid || desc_fifo.size() != 0;
      if (push_valid && push_accept) begin
        desc_fifo.push_back('{retry: 4'd0, members: push_members, stripe: push_stripe});
      end
      if (push_valid && !push_accept) begin
        refusals++;
      end
      arrival_taken = requeue_valid && requeue_fifo.size() == 0;
      if (requeue_valid) begin
        requeue_fifo.push_back('{retry: requeue_retry, members: requeue_members, stripe: requeue_stripe});
      end
      load = cfg_enable && !entry_valid[next_tag] && source && (!exp_valid || fr_ready);
      if (load) begin
        if (requeue_fifo.size() != 0) begin
          pick = requeue_fifo.pop_front();
          requeue_requests++;
          bypasses += int'(arrival_taken);
        end else begin
          pick = desc_fifo.pop_front();
        end
        exp_request = pick;
        exp_tag = next_tag;
        next_tag = next_tag + 2'd1;
        requests++;
      end
    end
    if (exp_valid && !fr_ready) begin
      held_cycles++;
    end
    if (!rst_pin_n) begin
      exp_valid = 1'b0;
    end else if (load) begin
      exp_valid = 1'b1;
    end else if (transfer) begin
      exp_valid = 1'b0;
    end
    @(posedge clk);
    edge_count++;
    started = 1'b1;
    @(negedge clk);
  endtask

  // LOCK TABLE STAND-IN
  // Entries follow the transfers and the commits that the cases ask for. A
  // stale commit drives requeue_valid in the next cycle, as the lock does.
  logic       commit_now = 1'b0;
  logic       commit_stale = 1'b0;
  logic [1:0] commit_tag;
  request_t   requeue_next;
  logic       requeue_pending = 1'b0;

  task automatic cycle();
    logic       transfer;
    logic [1:0] transfer_tag;
    logic       running;
    transfer = fr_valid & fr_ready;
    transfer_tag = fr_tag;
    running = rst_n;
    if (commit_now) begin
      commit_tag = oldest;
      if (!entry_valid[oldest]) begin
        fail("bench commits a free entry");
      end
    end
    step();
    push_valid = 1'b0;
    requeue_valid = 1'b0;
    if (!running) begin
      entry_valid = '0;
      requeue_pending = 1'b0;
    end else begin
      if (transfer) begin
        entry_valid[transfer_tag] = 1'b1;
      end
      if (commit_now) begin
        entry_valid[commit_tag] = 1'b0;
        oldest = oldest + 2'd1;
        if (commit_stale && held[commit_tag].retry < 4'd15) begin
          requeue_pending = 1'b1;
          requeue_next = held[commit_tag];
          requeue_next.retry = held[commit_tag].retry + 4'd1;
        end
      end
    end
    if (requeue_pending) begin
      requeue_valid = 1'b1;
      {requeue_retry, requeue_members, requeue_stripe} = requeue_next;
      requeue_pending = 1'b0;
    end
    commit_now = 1'b0;
    commit_stale = 1'b0;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      cycle();
    end
  endtask

  int next_stripe = 1;

  task automatic push(input logic [3:0] members);
    push_valid = 1'b1;
    push_stripe = 32'(next_stripe);
    push_members = members;
    next_stripe++;
  endtask

  task automatic commit_oldest(input logic stale);
    commit_now = 1'b1;
    commit_stale = stale;
  endtask

  task automatic wait_request();
    int guard;
    guard = 0;
    while (!fr_valid && guard < 50) begin
      cycle();
      guard++;
    end
    if (!fr_valid) begin
      fail("no request raised");
    end
  endtask

  // Accept the request on fr_* and return it.
  task automatic take(output request_t request, output logic [1:0] tag);
    wait_request();
    request = '{retry: alloc_retry, members: fr_members, stripe: fr_stripe};
    tag = fr_tag;
    fr_ready = 1'b1;
    cycle();
    fr_ready = 1'b0;
  endtask

  task automatic empty_table();
    while (entry_valid != 4'b0000) begin
      commit_oldest(1'b0);
      cycle();
    end
    idle(3);
  endtask

  // DIRECTED CASES
  task automatic directed_cases();
    request_t   request;
    logic [1:0] tag;
    int         first;

    // fr_valid held until fr_ready
    push(4'd15);
    cycle();
    wait_request();
    for (int i = 0; i < 12; i++) begin
      cycle();
    end
    if (!fr_valid || fr_tag !== 2'd0) begin
      fail("request dropped while fr_ready was low");
    end
    take(request, tag);
    if (request.stripe !== 32'd1 || tag !== 2'd0 || request.retry !== 4'd0) begin
      fail("first request is not stripe 1 on tag 0");
    end

    // a requeue and a firmware push in one cycle, behind a held request
    push(4'd7);
    cycle();
    wait_request();
    commit_oldest(1'b1);
    cycle();
    first = next_stripe;
    push(4'd5);
    if (!requeue_valid) begin
      fail("bench did not raise the requeue with the push");
    end
    cycle();
    push(4'd6);
    cycle();
    take(request, tag);
    if (request.stripe !== 32'(first - 1)) begin
      fail("held request changed");
    end
    take(request, tag);
    if (request.stripe !== 32'd1 || request.retry !== 4'd1) begin
      fail($sformatf("requeue did not go ahead of the firmware push: stripe %0d retry %0d", request.stripe,
                     request.retry));
    end
    take(request, tag);
    if (request.stripe !== 32'(first)) begin
      fail("firmware descriptors out of order");
    end
    take(request, tag);
    if (request.stripe !== 32'(first + 1)) begin
      fail("firmware descriptors out of order");
    end
    empty_table();

    // a requeue on its way is requested at the edge after the commit
    for (int i = 0; i < 4; i++) begin
      push(4'd3);
      cycle();
      take(request, tag);
    end
    push(4'd4);
    cycle();
    idle(2);
    if (fr_valid) begin
      fail("request raised while every entry is held");
    end
    commit_oldest(1'b1);
    cycle();
    cycle();
    if (!fr_valid || alloc_retry !== 4'd1) begin
      fail("the request after a stale commit is not the requeue");
    end
    take(request, tag);
    commit_oldest(1'b0);
    cycle();
    take(request, tag);
    if (request.retry !== 4'd0) begin
      fail("descriptor lost behind the requeue");
    end
    empty_table();

    // ENABLE low: no new request, but a raised one stays
    push(4'd9);
    cycle();
    wait_request();
    cfg_enable = 1'b0;
    push(4'd9);
    idle(4);
    if (!fr_valid) begin
      fail("request withdrawn when ENABLE fell");
    end
    take(request, tag);
    idle(4);
    if (fr_valid) begin
      fail("request raised while ENABLE is low");
    end

    // four requeues wait while ENABLE is low, then go ahead of descriptors
    empty_table();
    cfg_enable = 1'b1;
    take(request, tag);
    for (int i = 0; i < 3; i++) begin
      push(4'd3);
      cycle();
      take(request, tag);
    end
    cfg_enable = 1'b0;
    push(4'd10);
    cycle();
    for (int i = 0; i < 4; i++) begin
      commit_oldest(1'b1);
      cycle();
      cycle();
    end
    cycle();
    if (requeue_level !== 3'd4) begin
      fail($sformatf("requeue level %0d with four requeues waiting", requeue_level));
    end
    cfg_enable = 1'b1;
    for (int i = 0; i < 4; i++) begin
      take(request, tag);
      if (request.retry !== 4'd1) begin
        fail("descriptor went ahead of a waiting requeue");
      end
    end
    commit_oldest(1'b0);
    cycle();
    take(request, tag);
    if (request.retry !== 4'd0) begin
      fail("descriptor lost behind the requeues");
    end
    empty_table();

    // descriptor queue full, and N-1 below 3
    cfg_enable = 1'b0;
    for (int i = 0; i < 9; i++) begin
      push(4'd3);
      cycle();
    end
    if (desc_level !== 4'd8) begin
      fail("descriptor queue does not hold eight");
    end
    push(4'd2);
    cycle();
    cfg_enable = 1'b1;
    for (int i = 0; i < 8; i++) begin
      take(request, tag);
      commit_oldest(1'b0);
      cycle();
    end
    idle(4);
    if (fr_valid || desc_level !== 4'd0) begin
      fail("refused push was queued");
    end

    // core reset: fr_valid falls at the first edge that samples the pin low
    push(4'd8);
    cycle();
    wait_request();
    push(4'd8);
    rst_pin_n = 1'b0;
    cycle();
    if (fr_valid) begin
      fail("fr_valid still high after the first edge of reset");
    end
    idle(64);
    rst_pin_n = 1'b1;
    idle(2);
    if (desc_level !== 4'd0 || requeue_level !== 3'd0 || entry_valid !== 4'd0) begin
      fail("queues not empty after reset");
    end
    push(4'd8);
    cycle();
    take(request, tag);
    if (tag !== 2'd0) begin
      fail("first tag after reset is not 0");
    end
    empty_table();
  endtask

  // RANDOM TRAFFIC
  task automatic random_traffic(input int cycles);
    int reset_left;
    int enable_left;
    reset_left = 0;
    enable_left = 0;
    for (int i = 0; i < cycles; i++) begin
      if (rst_n && $urandom_range(99) < 30) begin
        push(4'($urandom_range(15)));
      end
      fr_ready = $urandom_range(99) < 40;
      if (rst_n && entry_valid[oldest] && $urandom_range(99) < 20) begin
        commit_oldest($urandom_range(99) < 50);
      end
      if (enable_left > 0) begin
        enable_left--;
        cfg_enable = enable_left == 0;
      end else if ($urandom_range(999) < 5) begin
        cfg_enable = 1'b0;
        enable_left = $urandom_range(200, 1);
      end
      if (reset_left > 0) begin
        reset_left--;
        rst_pin_n = reset_left == 0;
      end else if ($urandom_range(9999) < 5) begin
        rst_pin_n = 1'b0;
        reset_left = $urandom_range(8, 1);
      end
      cycle();
    end
    fr_ready = 1'b0;
    cfg_enable = 1'b1;
    rst_pin_n = 1'b1;
    idle(4);
  endtask

  initial begin
    idle(6);
    rst_pin_n = 1'b1;
    idle(3);

    directed_cases();
    random_traffic(60000);

    if (max_requeue_level > 4) begin
      fail("requeue queue above four");
    end
    $display("requests %0d, from requeues %0d, requeues straight to fr_* %0d, held cycles %0d, refused pushes %0d, requeue level up to %0d",
             requests, requeue_requests, bypasses, held_cycles, refusals, max_requeue_level);
    if (errors == 0) begin
      $display("QUEUE TB PASS: %0d edges", edge_count);
    end else begin
      $display("QUEUE TB FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
