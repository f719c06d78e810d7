// Ingress port: skid buffer with registered ready and TUSER decode.
module scrb_ingress (
  input  logic         clk,
  input  logic         rst_pin_n,      // raw reset pin, for in_tready
  input  logic         rst_n,          // registered reset
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [127:0] in_tdata,
  input  logic [13:0]  in_tuser,
  output logic         head_valid,     // oldest beat held
  output logic [127:0] head_data,
  output logic [1:0]   head_tag,
  output logic [3:0]   head_member,
  output logic [7:0]   head_beat,
  input  logic         head_pop        // window took or dropped the head beat this cycle
);
endmodule
