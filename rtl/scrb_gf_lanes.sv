// GF(2^8) lane group: scales one beat into its P and Q products.
module scrb_gf_lanes #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issue_valid,    // head beat accepted into entry issue_entry
  input  logic [127:0]     issue_data,
  input  logic [3:0]       issue_member,
  input  logic [DEPTH-1:0] issue_entry,    // one-hot
  output logic [DEPTH-1:0] product_hit,    // one-hot, two edges after issue
  output logic [255:0]     product         // {Q part, P part}, two edges after issue
);
endmodule
