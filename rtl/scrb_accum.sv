// Accumulator register file with in-place update of every entry.
module scrb_accum #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [DEPTH-1:0] hit0,
  input  logic [255:0]     product0,
  input  logic [DEPTH-1:0] hit1,
  input  logic [255:0]     product1,
  input  logic             drain_valid,    // from the window's drain register
  input  logic [DEPTH-1:0] drain_entry,    // one-hot, all zero for a marker slot
  input  logic             drain_write,    // 0: close the entry without a buffer write
  input  logic             drain_last,     // the stripe's fill ends with this slot
  input  logic             drain_pair,
  input  logic [7:0]       drain_beat,
  output logic             out_valid,      // two edges after the drain inputs
  output logic [255:0]     out_data,       // {S_Q, S_P} of the drained entry
  output logic             out_write,
  output logic             out_last,
  output logic             out_pair,
  output logic [7:0]       out_beat
);

  // DRAIN REQUEST (D+1)
  logic             request_valid;
  logic [DEPTH-1:0] request_entry;     // one-hot, also the entry clear
  logic             request_write;
  logic             request_last;
  logic             request_pair;
  logic [7:0]       request_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_entry <= '0;
    end else begin
      request_valid <= drain_valid;
      request_entry <= drain_valid ? drain_entry : '0;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= drain_write;
    request_last <= drain_last;
    request_pair <= drain_pair;
    request_beat <= drain_beat;
  end

  // ENTRIES
  // Each entry adds both products in place and is cleared by the drain or
  // by reset. Its clock opens only for those, so reset also removes the
  // partials left by power-up, scan or a reset in mid-traffic.
  logic [255:0] entry [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         clear;
    logic         gate_enable;
    logic         entry_clk;
    logic [255:0] value;
    logic [255:0] kept;
    logic [255:0] entry_next;

    assign clear = request_entry[k] | ~rst_n;
    assign gate_enable = hit0[k] | hit1[k] | clear;

    scrb_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    assign kept = clear ? 256'd0 : value;
    assign entry_next = kept ^ (hit0[k] ? product0 : 256'd0) ^ (hit1[k] ? product1 : 256'd0);

    always_ff @(posedge entry_clk)
      value <= entry_next;

    assign entry[k] = value;
  end

  // DRAIN READ (D+2)
  logic [255:0] selected;

  always_comb begin
    selected = '0;
    for (int k = 0; k < DEPTH; k++)
      selected = selected | (request_entry[k] ? entry[k] : 256'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    out_data <= selected;
    out_write <= request_write;
    out_last <= request_last;
    out_pair <= request_pair;
    out_beat <= request_beat;
  end

endmodule
