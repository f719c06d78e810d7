module stripe_verdict (
  input  logic       clk,
  input  logic       loc_take,
  input  logic       s3_valid,
  input  logic       s3_p_only,
  input  logic       s3_q_only,
  input  logic       s3_both,
  input  logic [7:0] s3_z,
  input  logic       s3_split,
  input  logic       s3_split_m,
  input  logic [3:0] members,
  output logic       ok
);
  logic       p_seen = 1'b0;
  logic       q_seen = 1'b0;
  logic       both_seen = 1'b0;
  logic       z_split = 1'b0;
  logic       z_split_m = 1'b0;
  logic [7:0] z_ref = 8'd0;
  logic       legal;
  logic       broken = 1'b0;

  // the group lemma: the splits differ only on a both group whose z has bit 6
  assign legal = (s3_split == s3_split_m) | (s3_both & s3_z[6]);

  always_ff @(posedge clk)
    broken <= broken | ~legal;

  always_ff @(posedge clk) begin
    if (loc_take) begin
      p_seen <= 1'b0;
      q_seen <= 1'b0;
      both_seen <= 1'b0;
      z_split <= 1'b0;
      z_split_m <= 1'b0;
    end else if (s3_valid) begin
      p_seen <= p_seen | s3_p_only;
      q_seen <= q_seen | s3_q_only;
      if (s3_both) begin
        both_seen <= 1'b1;
        z_split <= z_split | s3_split | (both_seen & (s3_z != z_ref));
        z_split_m <= z_split_m | s3_split_m | (both_seen & (s3_z != z_ref));
        if (!both_seen)
          z_ref <= s3_z;
      end
    end
  end

  logic [7:0] data_members;
  logic       z_fits;
  logic [2:0] verdict;
  logic [2:0] verdict_m;

  assign data_members = {4'd0, members - 4'd1};
  assign z_fits = z_ref < data_members;
  assign verdict = ({p_seen, q_seen, both_seen} == 3'b000) ? 3'd0 :
                   ({p_seen, q_seen, both_seen} == 3'b100) ? 3'd1 :
                   ({p_seen, q_seen, both_seen} == 3'b010) ? 3'd2 :
                   ({p_seen, q_seen, both_seen} == 3'b001) ? ((z_split | ~z_fits) ? 3'd4 : 3'd3) : 3'd4;
  assign verdict_m = ({p_seen, q_seen, both_seen} == 3'b000) ? 3'd0 :
                     ({p_seen, q_seen, both_seen} == 3'b100) ? 3'd1 :
                     ({p_seen, q_seen, both_seen} == 3'b010) ? 3'd2 :
                     ({p_seen, q_seen, both_seen} == 3'b001) ? ((z_split_m | ~z_fits) ? 3'd4 : 3'd3) : 3'd4;

  assign ok = broken | ~legal | (((z_split == z_split_m) | (both_seen & z_ref[6])) & (verdict == verdict_m));
endmodule
