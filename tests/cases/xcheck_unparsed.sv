// expect: problem: tests/cases/xcheck_unparsed.sv:85: syntax error
// expect: FAIL xcheck: Icarus cannot compile the sources (2 errors), the first: tests/cases/xcheck_unparsed.sv:85: syntax error
// Top level with a concurrent assertion that Icarus cannot parse.
module scrb #(
  parameter int WINDOW_DEPTH = 8,
  parameter int SCAN_CHAINS = 40
) (
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,

  // INGRESS
  input  logic                   in0_tvalid,
  output logic                   in0_tready,
  input  logic [127:0]           in0_tdata,
  input  logic [13:0]            in0_tuser,
  input  logic                   in1_tvalid,
  output logic                   in1_tready,
  input  logic [127:0]           in1_tdata,
  input  logic [13:0]            in1_tuser,

  // FETCH REQUEST
  output logic                   fr_valid,
  input  logic                   fr_ready,
  output logic [31:0]            fr_stripe,
  output logic [3:0]             fr_members,
  output logic [1:0]             fr_tag,

  // EGRESS
  output logic                   eg_tvalid,
  input  logic                   eg_tready,
  output logic [127:0]           eg_tdata,
  output logic [0:0]             eg_tuser,
  output logic                   eg_tlast,

  // WRITE NOTIFY
  input  logic                   wn0_valid,
  output logic                   wn0_ready,
  input  logic [31:0]            wn0_stripe,
  output logic                   wn0_ack,
  output logic                   wn0_hit,
  input  logic                   wn1_valid,
  output logic                   wn1_ready,
  input  logic [31:0]            wn1_stripe,
  output logic                   wn1_ack,
  output logic                   wn1_hit,

  // REGISTER RING
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic [31:0]            ring_out_data,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign in0_tready = '0;
  assign in1_tready = '0;
  assign fr_valid = '0;
  assign fr_stripe = '0;
  assign fr_members = '0;
  assign fr_tag = '0;
  assign eg_tvalid = '0;
  assign eg_tdata = '0;
  assign eg_tuser = '0;
  assign eg_tlast = '0;
  assign wn0_ready = '0;
  assign wn0_ack = '0;
  assign wn0_hit = '0;
  assign wn1_ready = '0;
  assign wn1_ack = '0;
  assign wn1_hit = '0;
  assign ring_in_ready = '0;
  assign ring_out_valid = '0;
  assign ring_out_data = '0;
  assign scan_out = '0;

  assert property (@(posedge core_clk) wn0_valid && wn0_ready |-> ##3 wn0_ack);

endmodule
