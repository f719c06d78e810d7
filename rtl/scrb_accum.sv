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
endmodule
