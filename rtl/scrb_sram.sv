// Single-port 256x128 SRAM wrapper with registered inputs and a held read word.
module scrb_sram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [7:0]   req_addr,
  input  logic [127:0] req_wdata,
  output logic [127:0] rd_data        // read word, three edges after the request, held until the next read
);
endmodule
