// Register ring node with the configuration registers.
module scrb_ring (
  input  logic         clk,
  input  logic         rst_pin_n,      // raw reset pin, for ring_in_ready
  input  logic         rst_n,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [31:0]  ring_out_data,
  input  logic         core_running,   // registered core reset from core_clk, high while the core runs
  output logic         x_req,
  output logic [1:0]   x_op,
  output logic [7:0]   x_addr,
  output logic [35:0]  x_wdata,
  input  logic         x_ack,          // from core_clk
  input  logic [31:0]  x_rdata,
  input  logic         x_err
);
endmodule
