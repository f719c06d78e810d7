// Egress: status record, commit point and correction strip.
module scrb_egress (
  input  logic         clk,
  input  logic         rst_pin_n,      // raw reset pin, for eg_tvalid
  input  logic         rst_n,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [1:0]   res_tag,
  input  logic         res_pair,
  input  logic [2:0]   res_verdict,
  input  logic [3:0]   res_z,
  input  logic [12:0]  res_bad_bytes,
  input  logic [127:0] entry_stripe,   // tag t at [32t+31:32t]
  input  logic [15:0]  entry_members,
  input  logic [15:0]  entry_retry,
  input  logic [3:0]   entry_stale_view,
  input  logic [19:0]  tag_flags,
  input  logic [3:0]   cfg_retry_limit,
  output logic         commit_valid,   // the record loads into the output register at this edge
  output logic [1:0]   commit_tag,
  output logic [2:0]   commit_verdict, // final code 0 to 7
  output logic         rd_valid,
  output logic         rd_pair,
  output logic         rd_q,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data,
  output logic         done,
  output logic         done_pair,
  output logic         eg_tvalid,
  input  logic         eg_tready,
  output logic [127:0] eg_tdata,
  output logic [0:0]   eg_tuser,
  output logic         eg_tlast
);

  // A beat can leave four cycles after its read request at the earliest, and
  // the credit count is registered, so five credits (the output register and
  // four buffer entries) keep one beat a cycle going.
  localparam int CREDITS = 5;

  // COMMIT
  logic         active;                // from the commit until the last beat is accepted
  logic [31:0]  stripe;
  logic [3:0]   members;
  logic [3:0]   retry;
  logic [4:0]   flags;
  logic         stale;
  logic [2:0]   verdict;
  logic         strip;
  logic [3:0]   z;
  logic [127:0] record;

  assign res_ready = ~active;
  assign commit_valid = res_valid & ~active;
  assign commit_tag = res_tag;
  assign commit_verdict = verdict;

  assign stripe = entry_stripe[32*res_tag +: 32];
  assign members = entry_members[4*res_tag +: 4];
  assign retry = entry_retry[4*res_tag +: 4];
  assign flags = tag_flags[5*res_tag +: 5];
  assign stale = entry_stale_view[res_tag];

  always_comb begin
    if (stale) begin
      verdict = (retry < cfg_retry_limit) ? 3'd5 : 3'd6;
    end else if (|flags) begin
      verdict = 3'd7;
    end else begin
      verdict = res_verdict;
    end
  end

  assign strip = ~verdict[2] & (verdict[1:0] != 2'd0);
  assign z = (verdict == 3'd3) ? res_z : 4'd0;
  assign record = {51'd0, res_bad_bytes, 3'd0, flags, 5'd0, strip, res_tag, retry, z, 1'b0, verdict, members, stripe};

  // STRIP READS
  logic       issuing;
  logic [7:0] issue_addr;
  logic [2:0] used;                    // record and strip beats not yet accepted

  assign rd_valid = issuing & (used < 3'(CREDITS));
  assign rd_addr = issue_addr;
  assign done_pair = rd_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_addr <= 8'd0;
      rd_pair <= 1'b0;
      rd_q <= 1'b0;
    end else if (commit_valid) begin
      issuing <= strip;
      issue_addr <= 8'd0;
      rd_pair <= res_pair;
      rd_q <= verdict == 3'd2;
    end else if (rd_valid) begin
      issuing <= issue_addr != 8'd255;
      issue_addr <= issue_addr + 8'd1;
    end
  end

  // RETURN BUFFER
  // Every returning word is written into the buffer. When it goes straight
  // to the output register, the read pointer steps past it in the same cycle.
  logic [2:0]   arrive_delay;
  logic [2:0]   arrive_last_delay;
  logic         arrive;
  logic         arrive_last;
  logic [127:0] buffer_data [4];
  logic [3:0]   buffer_last;
  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic         stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_delay <= 3'd0;
      arrive_last_delay <= 3'd0;
    end else begin
      arrive_delay <= {arrive_delay[1:0], rd_valid};
      arrive_last_delay <= {arrive_last_delay[1:0], rd_valid & (issue_addr == 8'd255)};
    end
  end

  assign arrive = arrive_delay[2];
  assign arrive_last = arrive_last_delay[2];
  assign stored = write_ptr != read_ptr;

  always_ff @(posedge clk) begin
    if (arrive) begin
      buffer_data[write_ptr[1:0]] <= rd_data;
      buffer_last[write_ptr[1:0]] <= arrive_last;
    end
  end

  // OUTPUT REGISTER
  logic         pop;
  logic         head_open;
  logic         next_valid;
  logic [127:0] next_data;
  logic         next_last;
  logic         take;

  assign pop = eg_tvalid & eg_tready;
  assign head_open = ~eg_tvalid | eg_tready;
  assign next_valid = stored | arrive;
  assign next_data = stored ? buffer_data[read_ptr[1:0]] : rd_data;
  assign next_last = stored ? buffer_last[read_ptr[1:0]] : arrive_last;
  assign take = next_valid & head_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
    end else begin
      write_ptr <= write_ptr + 3'(arrive);
      read_ptr <= read_ptr + 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_tvalid <= 1'b0;
      eg_tuser <= 1'b0;
      eg_tlast <= 1'b0;
    end else begin
      if (commit_valid) begin
        eg_tvalid <= 1'b1;
        eg_tuser <= 1'b1;
        eg_tlast <= ~strip;
      end else if (head_open) begin
        eg_tvalid <= next_valid;
        eg_tuser <= 1'b0;
        eg_tlast <= next_last;
      end
      // The valid output takes the pin as well, so that no beat is taken
      // once an edge has sampled the reset low.
      if (!rst_pin_n) begin
        eg_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      eg_tdata <= record;
    end else if (take) begin
      eg_tdata <= next_data;
    end
  end

  // CREDITS AND DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 3'd0;
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      used <= used + 3'(rd_valid) + 3'(commit_valid) - 3'(pop);
      active <= (active | commit_valid) & ~(pop & eg_tlast);
      done <= pop & eg_tlast;
    end
  end

  // BUFFER CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!commit_valid || (!eg_tvalid && used == 3'd0));
      assert (!arrive || take || (3'(write_ptr - read_ptr) != 3'd4));
    end
  end

endmodule
