// Localizer: classifies every syndrome byte and reduces a stripe to one verdict.
module scrb_localizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   pair_full,
  input  logic [3:0]   pair_owner,
  output logic         loc_take,
  output logic         loc_take_pair,
  input  logic [15:0]  tag_members,    // N-1 of tag t at [4t+3:4t]
  output logic         rd_valid,
  output logic         rd_pair,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data_p,
  input  logic [127:0] rd_data_q,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [1:0]   res_tag,
  output logic         res_pair,
  output logic [2:0]   res_verdict,    // 0 clean, 1 P bad, 2 Q bad, 3 data strip, 4 uncorrectable
  output logic [3:0]   res_z,
  output logic [12:0]  res_bad_bytes
);
endmodule
