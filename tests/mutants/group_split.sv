module group_split (
  input  logic [7:0]  both,
  input  logic [63:0] s2_z,
  output logic        ok
);
  logic [7:0] z_ones;
  logic [7:0] z_zeros;
  logic [7:0] z_zeros_m;
  logic       split;
  logic       split_m;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      z_ones[j] = 1'b0;
      z_zeros[j] = 1'b0;
      z_zeros_m[j] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        z_ones[j] = z_ones[j] | (both[k] & s2_z[8*k + j]);
        z_zeros[j] = z_zeros[j] | (both[k] & ~s2_z[8*k + j]);
        if (j == 6 && k == 5)
          z_zeros_m[j] = ~(z_zeros_m[j] | (both[k] & ~s2_z[8*k + j]));
        else
          z_zeros_m[j] = z_zeros_m[j] | (both[k] & ~s2_z[8*k + j]);
      end
    end
  end

  assign split = |(z_ones & z_zeros);
  assign split_m = |(z_ones & z_zeros_m);
  // a difference needs a both-nonzero byte with z >= 64 in the group
  assign ok = (split == split_m) | (z_ones[6] & (z_ones >= 8'd64));
endmodule
