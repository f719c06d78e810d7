// The localizer against its z_zeros mutant, with shared inputs and one start state.
module localizer_miter (
  input logic         clk,
  input logic         rst_n,
  input logic [1:0]   pair_full,
  input logic [3:0]   pair_owner,
  input logic [15:0]  tag_members,
  input logic [127:0] rd_data_p,
  input logic [127:0] rd_data_q,
  input logic         res_ready
);

  // COPIES
  logic        loc_take[2];
  logic        loc_take_pair[2];
  logic        rd_valid[2];
  logic        rd_pair[2];
  logic [7:0]  rd_addr[2];
  logic        res_valid[2];
  logic [1:0]  res_tag[2];
  logic        res_pair[2];
  logic [2:0]  res_verdict[2];
  logic [3:0]  res_z[2];
  logic [12:0] res_bad_bytes[2];

  scrb_localizer original (
    .clk, .rst_n, .pair_full, .pair_owner, .tag_members, .rd_data_p, .rd_data_q, .res_ready,
    .loc_take(loc_take[0]),
    .loc_take_pair(loc_take_pair[0]),
    .rd_valid(rd_valid[0]),
    .rd_pair(rd_pair[0]),
    .rd_addr(rd_addr[0]),
    .res_valid(res_valid[0]),
    .res_tag(res_tag[0]),
    .res_pair(res_pair[0]),
    .res_verdict(res_verdict[0]),
    .res_z(res_z[0]),
    .res_bad_bytes(res_bad_bytes[0])
  );

  scrb_localizer_mutant mutant (
    .clk, .rst_n, .pair_full, .pair_owner, .tag_members, .rd_data_p, .rd_data_q, .res_ready,
    .loc_take(loc_take[1]),
    .loc_take_pair(loc_take_pair[1]),
    .rd_valid(rd_valid[1]),
    .rd_pair(rd_pair[1]),
    .rd_addr(rd_addr[1]),
    .res_valid(res_valid[1]),
    .res_tag(res_tag[1]),
    .res_pair(res_pair[1]),
    .res_verdict(res_verdict[1]),
    .res_z(res_z[1]),
    .res_bad_bytes(res_bad_bytes[1])
  );

  // START STATE
  // The two copies power up in one arbitrary state. A flop missing from this
  // list starts free in each copy, which can only make the proof fail. No
  // rule of the interface is assumed, and every input, reset included, is
  // free in every cycle.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (original.next_tag == mutant.next_tag);
      assume (original.res_tag == mutant.res_tag);
      assume (original.busy == mutant.busy);
      assume (original.res_valid == mutant.res_valid);
      assume (original.reading == mutant.reading);
      assume (original.step == mutant.step);
      assume (original.read_delay == mutant.read_delay);
      assume (original.last_delay == mutant.last_delay);
      assume (original.s0_valid == mutant.s0_valid);
      assume (original.s0_last == mutant.s0_last);
      assume (original.s0_p == mutant.s0_p);
      assume (original.s0_q == mutant.s0_q);
      assume (original.s1_valid == mutant.s1_valid);
      assume (original.s1_last == mutant.s1_last);
      assume (original.s1_nonzero_p == mutant.s1_nonzero_p);
      assume (original.s1_nonzero_q == mutant.s1_nonzero_q);
      assume (original.s1_log_p == mutant.s1_log_p);
      assume (original.s1_log_q == mutant.s1_log_q);
      assume (original.s2_valid == mutant.s2_valid);
      assume (original.s2_last == mutant.s2_last);
      assume (original.s2_nonzero_p == mutant.s2_nonzero_p);
      assume (original.s2_nonzero_q == mutant.s2_nonzero_q);
      assume (original.s2_z == mutant.s2_z);
      assume (original.s3_valid == mutant.s3_valid);
      assume (original.s3_last == mutant.s3_last);
      assume (original.s3_p_only == mutant.s3_p_only);
      assume (original.s3_q_only == mutant.s3_q_only);
      assume (original.s3_both == mutant.s3_both);
      assume (original.s3_split == mutant.s3_split);
      assume (original.s3_z == mutant.s3_z);
      assume (original.s3_count == mutant.s3_count);
      assume (original.p_seen == mutant.p_seen);
      assume (original.q_seen == mutant.q_seen);
      assume (original.both_seen == mutant.both_seen);
      assume (original.z_split == mutant.z_split);
      assume (original.z_ref == mutant.z_ref);
      assume (original.bad_bytes == mutant.bad_bytes);
      assume (original.finish == mutant.finish);
      assume (original.res_verdict == mutant.res_verdict);
      assume (original.res_z == mutant.res_z);
    end
  end

  // RESULTS
  always_comb begin
    assert (res_valid[0] == res_valid[1]);
    assert (res_verdict[0] == res_verdict[1]);
    assert (res_z[0] == res_z[1]);
    assert (res_bad_bytes[0] == res_bad_bytes[1]);
  end

  // OTHER OUTPUTS
  always_comb begin
    assert (loc_take[0] == loc_take[1]);
    assert (loc_take_pair[0] == loc_take_pair[1]);
    assert (rd_valid[0] == rd_valid[1]);
    assert (rd_pair[0] == rd_pair[1]);
    assert (rd_addr[0] == rd_addr[1]);
    assert (res_tag[0] == res_tag[1]);
    assert (res_pair[0] == res_pair[1]);
  end

endmodule
