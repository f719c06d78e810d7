// Clock gate with test enable.
module scrb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The kit cell is used in simulation too, because a latch written in RTL
  // opens on the same edge as the flops behind it in Verilator.
  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
