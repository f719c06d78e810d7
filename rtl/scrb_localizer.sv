// Localizer: classifies every syndrome byte and reduces a stripe to one verdict.
module scrb_localizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   pair_full,
  input  logic [3:0]   pair_owner,
  output logic         loc_take,
  output logic         loc_take_pair,
  input  logic [15:0]  tag_members,    // N-1 of tag t at [4t+3:4t]
  output logic         rd_valid,
  output logic         rd_pair,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data_p,
  input  logic [127:0] rd_data_q,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [1:0]   res_tag,
  output logic         res_pair,
  output logic [2:0]   res_verdict,    // 0 clean, 1 P bad, 2 Q bad, 3 data strip, 4 uncorrectable
  output logic [3:0]   res_z,
  output logic [12:0]  res_bad_bytes
);

  // LOG TABLE
  // Entry x at [8x+7:8x] holds log2 of x. The entry for zero is unused.
  function automatic logic [2047:0] build_log_table();
    logic [2047:0] table_out;
    logic [7:0]    power;
    table_out = '0;
    power = 8'h01;
    for (int i = 0; i < 255; i++) begin
      table_out[8*power +: 8] = 8'(i);
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
    end
    return table_out;
  endfunction

  localparam logic [2047:0] LOG = build_log_table();

  // STRIPE SELECTION
  logic [1:0] next_tag;
  logic [1:0] next_owner;
  logic       busy;                    // from take until the result is loaded

  assign loc_take_pair = next_tag[0];
  assign next_owner = next_tag[0] ? pair_owner[3:2] : pair_owner[1:0];
  assign loc_take = ~busy & ~res_valid & pair_full[next_tag[0]] & (next_owner == next_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag <= 2'd0;
    end else if (loc_take) begin
      next_tag <= next_tag + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tag <= 2'd0;
    end else if (loc_take) begin
      res_tag <= next_tag;
    end
  end

  assign res_pair = res_tag[0];
  assign rd_pair = res_tag[0];

  // READ SEQUENCE
  // One word of each macro is read every second cycle. The wrapper holds the
  // word, so its two halves are taken in the two cycles after it arrives.
  logic       reading;
  logic [8:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      step <= 9'd0;
    end else if (loc_take) begin
      reading <= 1'b1;
      step <= 9'd0;
    end else if (reading) begin
      reading <= step != 9'd511;
      step <= step + 9'd1;
    end
  end

  assign rd_valid = reading & ~step[0];
  assign rd_addr = step[8:1];

  // READ RETURN
  logic [3:0] read_delay;              // bit i: a read was requested i+1 cycles ago
  logic [3:0] last_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= 4'd0;
      last_delay <= 4'd0;
    end else begin
      read_delay <= {read_delay[2:0], rd_valid};
      last_delay <= {last_delay[2:0], rd_valid & (step[8:1] == 8'd255)};
    end
  end

  // STAGE 0: HALF WORD
  logic        s0_valid;
  logic        s0_last;
  logic [63:0] s0_p;
  logic [63:0] s0_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_last <= 1'b0;
    end else begin
      s0_valid <= read_delay[2] | read_delay[3];
      s0_last <= last_delay[3];
    end
  end

  always_ff @(posedge clk) begin
    s0_p <= read_delay[3] ? rd_data_p[127:64] : rd_data_p[63:0];
    s0_q <= read_delay[3] ? rd_data_q[127:64] : rd_data_q[63:0];
  end

  // STAGE 1: LOG LOOKUP
  logic        s1_valid;
  logic        s1_last;
  logic [7:0]  s1_nonzero_p;
  logic [7:0]  s1_nonzero_q;
  logic [63:0] s1_log_p;
  logic [63:0] s1_log_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_last <= s0_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      s1_nonzero_p[k] <= |s0_p[8*k +: 8];
      s1_nonzero_q[k] <= |s0_q[8*k +: 8];
      s1_log_p[8*k +: 8] <= LOG[8*s0_p[8*k +: 8] +: 8];
      s1_log_q[8*k +: 8] <= LOG[8*s0_q[8*k +: 8] +: 8];
    end
  end

  // STAGE 2: Z PER BYTE
  logic        s2_valid;
  logic        s2_last;
  logic [7:0]  s2_nonzero_p;
  logic [7:0]  s2_nonzero_q;
  logic [63:0] s2_z;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_last <= s1_last;
    end
  end

  // A negative difference takes 255 added, which is one less modulo 256.
  always_ff @(posedge clk) begin
    s2_nonzero_p <= s1_nonzero_p;
    s2_nonzero_q <= s1_nonzero_q;
    for (int k = 0; k < 8; k++) begin
      if (s1_log_q[8*k +: 8] >= s1_log_p[8*k +: 8]) begin
        s2_z[8*k +: 8] <= s1_log_q[8*k +: 8] - s1_log_p[8*k +: 8];
      end else begin
        s2_z[8*k +: 8] <= s1_log_q[8*k +: 8] - s1_log_p[8*k +: 8] - 8'd1;
      end
    end
  end

  // STAGE 3: GROUP COMPARE
  // The z of the group is the OR of the z bits of its both-nonzero bytes. The
  // bytes disagree when some bit is one in one byte and zero in another.
  logic [7:0] both;
  logic [7:0] z_ones;
  logic [7:0] z_zeros;
  logic [3:0] group_count;

  assign both = s2_nonzero_p & s2_nonzero_q;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      z_ones[j] = 1'b0;
      z_zeros[j] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        z_ones[j] = z_ones[j] | (both[k] & s2_z[8*k + j]);
        z_zeros[j] = z_zeros[j] | (both[k] & ~s2_z[8*k + j]);
      end
    end
  end

  always_comb begin
    group_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      group_count = group_count + 4'(s2_nonzero_p[k] | s2_nonzero_q[k]);
    end
  end

  logic       s3_valid;
  logic       s3_last;
  logic       s3_p_only;
  logic       s3_q_only;
  logic       s3_both;
  logic       s3_split;
  logic [7:0] s3_z;
  logic [3:0] s3_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_last <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_last <= s2_last;
    end
  end

  always_ff @(posedge clk) begin
    s3_p_only <= |(s2_nonzero_p & ~s2_nonzero_q);
    s3_q_only <= |(~s2_nonzero_p & s2_nonzero_q);
    s3_both <= |both;
    s3_split <= |(z_ones & z_zeros);
    s3_z <= z_ones;
    s3_count <= group_count;
  end

  // STAGE 4: STRIPE REDUCTION
  // The reduction holds from the last group until the next take, so it also
  // serves as the result's bad-byte count.
  logic        p_seen;
  logic        q_seen;
  logic        both_seen;
  logic        z_split;
  logic [7:0]  z_ref;
  logic [12:0] bad_bytes;
  logic        finish;

  always_ff @(posedge clk) begin
    if (loc_take) begin
      p_seen <= 1'b0;
      q_seen <= 1'b0;
      both_seen <= 1'b0;
      z_split <= 1'b0;
      bad_bytes <= 13'd0;
    end else if (s3_valid) begin
      p_seen <= p_seen | s3_p_only;
      q_seen <= q_seen | s3_q_only;
      bad_bytes <= bad_bytes + 13'(s3_count);
      if (s3_both) begin
        both_seen <= 1'b1;
        z_split <= z_split | s3_split | (both_seen & (s3_z != z_ref));
        if (!both_seen) begin
          z_ref <= s3_z;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= s3_valid & s3_last;
    end
  end

  assign res_bad_bytes = bad_bytes;

  // VERDICT
  logic [3:0] members;
  logic [7:0] data_members;
  logic       z_fits;
  logic [2:0] verdict;

  assign members = tag_members[4*res_tag +: 4];
  assign data_members = {4'd0, members - 4'd1};
  assign z_fits = z_ref < data_members;

  always_comb begin
    case ({p_seen, q_seen, both_seen})
      3'b000:  verdict = 3'd0;
      3'b100:  verdict = 3'd1;
      3'b010:  verdict = 3'd2;
      3'b001:  verdict = (z_split | ~z_fits) ? 3'd4 : 3'd3;
      default: verdict = 3'd4;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      busy <= (busy | loc_take) & ~finish;
      res_valid <= finish | (res_valid & ~res_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      res_verdict <= verdict;
      res_z <= (verdict == 3'd3) ? z_ref[3:0] : 4'd0;
    end
  end

endmodule
