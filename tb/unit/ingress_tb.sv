`timescale 1ns/1ps

module ingress_tb;

  logic         clk = 1'b0;
  logic         rst_pin_n = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [127:0] in_tdata = '0;
  logic [13:0]  in_tuser = '0;
  logic         head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_tag;
  logic [3:0]   head_member;
  logic [7:0]   head_beat;
  logic         head_pop = 1'b0;

  always #0.5 clk = ~clk;

  // registered reset, as the top level makes it
  always @(posedge clk)
    rst_n <= rst_pin_n;

  scrb_ingress dut (
    .clk         (clk),
    .rst_pin_n   (rst_pin_n),
    .rst_n       (rst_n),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .in_tdata    (in_tdata),
    .in_tuser    (in_tuser),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_tag    (head_tag),
    .head_member (head_member),
    .head_beat   (head_beat),
    .head_pop    (head_pop)
  );

  // SCOREBOARD
  // Beats accepted at the port must leave the head in order. A reset of the
  // logic empties the buffer, so the queue is dropped with it.
  logic [141:0] queue [$];
  int           errors = 0;
  int           accepted = 0;
  int           popped = 0;
  int           cycle = 0;
  int           accept_cycles = 0;
  int           window_cycles = 0;
  bit           measure = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      queue.delete();
    end else begin
      if (head_pop && head_valid) begin
        if (queue.size() == 0) begin
          errors++;
          $display("ERROR %0t: pop with nothing accepted", $time);
        end else begin
          if ({head_tag, head_member, head_beat, head_data} !== queue[0]) begin
            errors++;
            if (errors < 10)
              $display("ERROR %0t: head %h expected %h", $time, {head_tag, head_member, head_beat, head_data}, queue[0]);
          end
          void'(queue.pop_front());
          popped++;
        end
      end
      if (in_tvalid && in_tready) begin
        queue.push_back({in_tuser, in_tdata});
        accepted++;
        if (measure)
          accept_cycles++;
      end
      if (measure)
        window_cycles++;
    end
  end

  always @(negedge clk) begin
    if (rst_n && head_valid !== (queue.size() != 0)) begin
      errors++;
      if (errors < 10)
        $display("ERROR %0t: head_valid %b with %0d beats held", $time, head_valid, queue.size());
    end
    if (queue.size() > 2) begin
      errors++;
      $display("ERROR %0t: %0d beats held", $time, queue.size());
    end
  end

  // SOURCE AND SINK
  // The source keeps valid and data until the transfer, as AXI4-Stream asks.
  int source_rate = 100;
  int sink_rate = 100;

  always @(posedge clk) begin
    if (!in_tvalid || in_tready) begin
      in_tvalid <= ($urandom % 100) < source_rate;
      for (int word = 0; word < 4; word++)
        in_tdata[32*word +: 32] <= $urandom;
      in_tuser <= $urandom;
    end
    head_pop <= ($urandom % 100) < sink_rate;
  end

  // RESET CHECKS
  task automatic check_ready(input logic wanted, input string when);
    if (in_tready !== wanted) begin
      errors++;
      $display("ERROR %0t: in_tready %b %s", $time, in_tready, when);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);

    // ready rises at the first edge that samples the pin high
    #0.1;
    rst_pin_n = 1'b1;
    @(posedge clk);
    #0.1;
    check_ready(1'b1, "after the first edge with the pin high");

    // full rate with the sink always taking
    measure = 1'b1;
    repeat (2000) @(posedge clk);
    measure = 1'b0;
    if (accept_cycles != window_cycles) begin
      errors++;
      $display("ERROR: %0d beats accepted in %0d cycles at full rate", accept_cycles, window_cycles);
    end

    // random stalls on both sides
    for (int phase = 0; phase < 6; phase++) begin
      source_rate = 30 + 14 * phase;
      sink_rate = 100 - 14 * phase;
      repeat (3000) @(posedge clk);
    end

    // ready falls at the first edge that samples the pin low, in mid-traffic
    source_rate = 100;
    sink_rate = 50;
    repeat (10) @(posedge clk);
    #0.1;
    rst_pin_n = 1'b0;
    @(posedge clk);
    #0.1;
    check_ready(1'b0, "after the first edge with the pin low");
    repeat (5) @(posedge clk);
    #0.1;
    check_ready(1'b0, "during reset");
    if (head_valid !== 1'b0) begin
      errors++;
      $display("ERROR %0t: head_valid during reset", $time);
    end
    rst_pin_n = 1'b1;
    @(posedge clk);
    #0.1;
    check_ready(1'b1, "after reset");
    repeat (3000) @(posedge clk);

    if (errors == 0 && popped > 10000)
      $display("ingress_tb: PASS (%0d beats accepted, %0d popped)", accepted, popped);
    else
      $display("ingress_tb: FAIL (%0d errors, %0d beats popped)", errors, popped);
    $finish;
  end

endmodule
