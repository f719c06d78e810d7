module counter_wrap (
  input logic        clk,
  input logic        rst_n,
  input logic        commit_valid,
  input logic [2:0]  commit_verdict,
  input logic [1:0]  notify_hit,
  input logic [1:0]  foreign_beat,
  input logic [31:0] counter [11]
);

  // EVENTS BY COUNTER
  // Index 0 is STRIPES, 1 to 8 the verdict counters, 9 NOTIFY_HITS and 10
  // FOREIGN_BEATS, in register order from 0x10.
  logic [1:0] events [11];

  always_comb begin
    events[0] = {1'b0, commit_valid};
    for (int verdict = 0; verdict < 8; verdict++)
      events[verdict + 1] = {1'b0, commit_valid && commit_verdict == 3'(verdict)};
    events[9] = 2'(notify_hit[0]) + 2'(notify_hit[1]);
    events[10] = 2'(foreign_beat[0]) + 2'(foreign_beat[1]);
  end

  // PROPERTIES
  // No reset is assumed at the start, so the first state is any state, and
  // a counter can start at its largest value as no port can preset it.
  logic past_valid = 1'b0;

  always_ff @(posedge clk)
    past_valid <= 1'b1;

  for (genvar index = 0; index < 11; index++) begin : g_check
    logic [31:0] previous;
    logic [1:0]  counted;
    logic        running;

    always_ff @(posedge clk) begin
      previous <= counter[index];
      counted <= events[index];
      running <= rst_n;
    end

    always_comb begin
      if (past_valid && running) begin
        count: assert (counter[index] == previous + 32'(counted));
        if (previous == 32'hFFFF_FFFF && counted != 2'd0)
          wrap: assert (counter[index] == 32'(counted) - 32'd1);
      end
    end

    always_comb begin
      if (past_valid && running)
        reached: cover (previous == 32'hFFFF_FFFF && counted == 2'd1 && counter[index] == 32'd0);
    end
  end

endmodule

bind scrb_regs counter_wrap u_counter_wrap (.*);
