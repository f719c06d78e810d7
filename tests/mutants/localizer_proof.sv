// The localizer miter with the lemmas that make its proof inductive.
module localizer_proof (
  input logic         clk,
  input logic         rst_n,
  input logic [1:0]   pair_full,
  input logic [3:0]   pair_owner,
  input logic [15:0]  tag_members,
  input logic [127:0] rd_data_p,
  input logic [127:0] rd_data_q,
  input logic         res_ready
);

  localizer_miter miter (.*);

  // EQUAL FLOPS
  // Every other flop is loaded only from shared inputs and from flops that
  // are equal, so it is equal in both copies.
  always_comb begin
    assert (miter.original.next_tag == miter.mutant.next_tag);
    assert (miter.original.res_tag == miter.mutant.res_tag);
    assert (miter.original.busy == miter.mutant.busy);
    assert (miter.original.res_valid == miter.mutant.res_valid);
    assert (miter.original.reading == miter.mutant.reading);
    assert (miter.original.step == miter.mutant.step);
    assert (miter.original.read_delay == miter.mutant.read_delay);
    assert (miter.original.last_delay == miter.mutant.last_delay);
    assert (miter.original.s0_valid == miter.mutant.s0_valid);
    assert (miter.original.s0_last == miter.mutant.s0_last);
    assert (miter.original.s0_p == miter.mutant.s0_p);
    assert (miter.original.s0_q == miter.mutant.s0_q);
    assert (miter.original.s1_valid == miter.mutant.s1_valid);
    assert (miter.original.s1_last == miter.mutant.s1_last);
    assert (miter.original.s1_nonzero_p == miter.mutant.s1_nonzero_p);
    assert (miter.original.s1_nonzero_q == miter.mutant.s1_nonzero_q);
    assert (miter.original.s1_log_p == miter.mutant.s1_log_p);
    assert (miter.original.s1_log_q == miter.mutant.s1_log_q);
    assert (miter.original.s2_valid == miter.mutant.s2_valid);
    assert (miter.original.s2_last == miter.mutant.s2_last);
    assert (miter.original.s2_nonzero_p == miter.mutant.s2_nonzero_p);
    assert (miter.original.s2_nonzero_q == miter.mutant.s2_nonzero_q);
    assert (miter.original.s2_z == miter.mutant.s2_z);
    assert (miter.original.s3_valid == miter.mutant.s3_valid);
    assert (miter.original.s3_last == miter.mutant.s3_last);
    assert (miter.original.s3_p_only == miter.mutant.s3_p_only);
    assert (miter.original.s3_q_only == miter.mutant.s3_q_only);
    assert (miter.original.s3_both == miter.mutant.s3_both);
    assert (miter.original.s3_z == miter.mutant.s3_z);
    assert (miter.original.s3_count == miter.mutant.s3_count);
    assert (miter.original.p_seen == miter.mutant.p_seen);
    assert (miter.original.q_seen == miter.mutant.q_seen);
    assert (miter.original.both_seen == miter.mutant.both_seen);
    assert (miter.original.z_ref == miter.mutant.z_ref);
    assert (miter.original.bad_bytes == miter.mutant.bad_bytes);
    assert (miter.original.finish == miter.mutant.finish);
    assert (miter.original.res_verdict == miter.mutant.res_verdict);
    assert (miter.original.res_z == miter.mutant.res_z);
  end

  // GROUP STEP
  // The mutant moves only z_zeros[6]. Bit 6 of the split is z_ones[6] and
  // z_zeros[6], so the two splits can differ only where z_ones[6] is set,
  // which is bit 6 of s3_z.
  always_comb begin
    assert (miter.original.s3_split == miter.mutant.s3_split || miter.original.s3_z[6]);
  end

  // STRIPE STEP
  // A split that differs goes into z_split only for a group with both
  // syndromes. If it is the stripe's first such group, its z becomes z_ref
  // with bit 6 set. Otherwise either z_ref already has bit 6, or it differs
  // from s3_z and both copies set z_split. loc_take clears both copies.
  // Where this leaves the two z_split apart, z_ref is at least 64 and
  // data_members at most 15 (a 4-bit field), so z_fits is false and both
  // verdicts are 4.
  always_comb begin
    assert (miter.original.z_split == miter.mutant.z_split || (miter.original.both_seen && miter.original.z_ref[6]));
  end

  // REACH
  // The two z_split must be able to differ, or the mutant copy is not the
  // mutant.
  always_comb begin
    cover (miter.original.z_split != miter.mutant.z_split);
  end

endmodule
