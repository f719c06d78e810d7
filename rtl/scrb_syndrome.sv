// Syndrome buffers: buffer pair states and the four SRAM wrappers.
module scrb_syndrome (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // drained entries from the accumulator
  input  logic         in_valid,
  input  logic [255:0] in_data,        // {S_Q, S_P}
  input  logic         in_write,
  input  logic         in_last,        // FILLING -> FULL after this slot
  input  logic         in_pair,
  input  logic [7:0]   in_beat,

  // fill claims from the window
  input  logic         claim_valid,
  input  logic         claim_pair,
  input  logic [1:0]   claim_tag,

  // pair state: FREE, FILLING, FULL, BUSY (localizing or sending)
  output logic [1:0]   pair_free,
  output logic [1:0]   pair_full,
  output logic [3:0]   pair_owner,     // tag of pair p at [2p+1:2p]

  // localizer
  input  logic         loc_take,       // FULL -> BUSY
  input  logic         loc_take_pair,
  input  logic         loc_rd_valid,
  input  logic         loc_rd_pair,
  input  logic [7:0]   loc_rd_addr,
  output logic [127:0] loc_rd_data_p,  // three edges after the request
  output logic [127:0] loc_rd_data_q,

  // egress
  input  logic         eg_rd_valid,
  input  logic         eg_rd_pair,
  input  logic         eg_rd_q,        // 1: read the S_Q macro, 0: S_P
  input  logic [7:0]   eg_rd_addr,
  output logic [127:0] eg_rd_data,     // three edges after the request
  input  logic         eg_done,        // BUSY -> FREE
  input  logic         eg_done_pair
);
endmodule
