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

  // REQUEST REGISTER
  logic         mem_enable_q;
  logic         mem_write_q;
  logic [7:0]   mem_addr_q;
  logic [127:0] mem_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable_q <= 1'b0;
    end else begin
      mem_enable_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    mem_write_q <= req_write;
    mem_addr_q <= req_addr;
    mem_wdata_q <= req_wdata;
  end

  // MACRO
  // The request flops are on the scan chains, so the macro is held disabled
  // while scan_en is high to keep shift data from writing the array.
  logic         mem_enable;
  logic [127:0] mem_rdata;

  assign mem_enable = mem_enable_q & ~scan_en;

  fakeram_256x128 u_mem (
    .rd_out  (mem_rdata),
    .addr_in (mem_addr_q),
    .we_in   (mem_write_q),
    .wd_in   (mem_wdata_q),
    .clk     (clk),
    .ce_in   (mem_enable)
  );

  // READ WORD
  logic read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= mem_enable & ~mem_write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rd_data <= mem_rdata;
    end
  end

endmodule
