// RAID 6 parity-verify scrub engine, top level.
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

endmodule
