// Two-stage synchronizer.
module scrb_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      capture <= d;
      q <= capture;
    end
  end

endmodule
