// Egress: status record, commit point and correction strip.
module scrb_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [1:0]   res_tag,
  input  logic         res_pair,
  input  logic [2:0]   res_verdict,
  input  logic [3:0]   res_z,
  input  logic [12:0]  res_bad_bytes,
  input  logic [127:0] entry_stripe,   // tag t at [32t+31:32t]
  input  logic [15:0]  entry_members,
  input  logic [15:0]  entry_retry,
  input  logic [3:0]   entry_stale_view,
  input  logic [19:0]  tag_flags,
  input  logic [3:0]   cfg_retry_limit,
  output logic         commit_valid,   // the record loads into the output register at this edge
  output logic [1:0]   commit_tag,
  output logic [2:0]   commit_verdict, // final code 0 to 7
  output logic         rd_valid,
  output logic         rd_pair,
  output logic         rd_q,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data,
  output logic         done,
  output logic         done_pair,
  output logic         eg_tvalid,
  input  logic         eg_tready,
  output logic [127:0] eg_tdata,
  output logic [0:0]   eg_tuser,
  output logic         eg_tlast
);
endmodule
