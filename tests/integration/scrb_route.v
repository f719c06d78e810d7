// The controller's two scrb instances, reduced to the nets that the routed integration test routes.
module scrb_route (
  // Each instance's clocks and resets have top pins of their own, above its block pins.
  input  g0_core_clk,
  input  g0_ring_clk,
  input  g0_core_rst_n,
  input  g0_ring_rst_n,
  input  g0_wn0_valid,
  output g0_wn0_ready,
  input  [31:0] g0_wn0_stripe,
  output g0_wn0_ack,
  output g0_wn0_hit,
  input  g0_wn1_valid,
  output g0_wn1_ready,
  input  [31:0] g0_wn1_stripe,
  output g0_wn1_ack,
  output g0_wn1_hit,
  input  g1_core_clk,
  input  g1_ring_clk,
  input  g1_core_rst_n,
  input  g1_ring_rst_n,
  input  g1_wn0_valid,
  output g1_wn0_ready,
  input  [31:0] g1_wn0_stripe,
  output g1_wn0_ack,
  output g1_wn0_hit,
  input  g1_wn1_valid,
  output g1_wn1_ready,
  input  [31:0] g1_wn1_stripe,
  output g1_wn1_ack,
  output g1_wn1_hit
);

  // RING LINK
  wire        link_valid;
  wire        link_ready;
  wire [31:0] link_data;

  // Every other port is left open, so that the router sees exactly the nets that the test judges.
  scrb u_group0 (
    .core_clk       (g0_core_clk),
    .ring_clk       (g0_ring_clk),
    .core_rst_n     (g0_core_rst_n),
    .ring_rst_n     (g0_ring_rst_n),
    .wn0_valid      (g0_wn0_valid),
    .wn0_ready      (g0_wn0_ready),
    .wn0_stripe     (g0_wn0_stripe),
    .wn0_ack        (g0_wn0_ack),
    .wn0_hit        (g0_wn0_hit),
    .wn1_valid      (g0_wn1_valid),
    .wn1_ready      (g0_wn1_ready),
    .wn1_stripe     (g0_wn1_stripe),
    .wn1_ack        (g0_wn1_ack),
    .wn1_hit        (g0_wn1_hit),
    .ring_out_valid (link_valid),
    .ring_out_ready (link_ready),
    .ring_out_data  (link_data)
  );

  scrb u_group1 (
    .core_clk       (g1_core_clk),
    .ring_clk       (g1_ring_clk),
    .core_rst_n     (g1_core_rst_n),
    .ring_rst_n     (g1_ring_rst_n),
    .wn0_valid      (g1_wn0_valid),
    .wn0_ready      (g1_wn0_ready),
    .wn0_stripe     (g1_wn0_stripe),
    .wn0_ack        (g1_wn0_ack),
    .wn0_hit        (g1_wn0_hit),
    .wn1_valid      (g1_wn1_valid),
    .wn1_ready      (g1_wn1_ready),
    .wn1_stripe     (g1_wn1_stripe),
    .wn1_ack        (g1_wn1_ack),
    .wn1_hit        (g1_wn1_hit),
    .ring_in_valid  (link_valid),
    .ring_in_ready  (link_ready),
    .ring_in_data   (link_data)
  );

endmodule
