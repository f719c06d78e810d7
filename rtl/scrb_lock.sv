// Stripe lock table with two write-notify compare pipelines.
module scrb_lock (
  input  logic         clk,
  input  logic         rst_pin_n,      // raw reset pin, for wnK_ready
  input  logic         rst_n,
  input  logic         wn0_valid,
  output logic         wn0_ready,
  input  logic [31:0]  wn0_stripe,
  output logic         wn0_ack,
  output logic         wn0_hit,
  input  logic         wn1_valid,
  output logic         wn1_ready,
  input  logic [31:0]  wn1_stripe,
  output logic         wn1_ack,
  output logic         wn1_hit,
  input  logic         alloc_valid,
  input  logic [1:0]   alloc_tag,
  input  logic [31:0]  alloc_stripe,
  input  logic [3:0]   alloc_members,
  input  logic [3:0]   alloc_retry,
  input  logic         commit_valid,
  input  logic [1:0]   commit_tag,
  input  logic [3:0]   cfg_retry_limit,
  output logic [3:0]   entry_valid,
  output logic [127:0] entry_stripe,
  output logic [15:0]  entry_members,
  output logic [15:0]  entry_retry,
  output logic [3:0]   entry_stale_view, // stale bit or a notify hit in the compare stage
  output logic         requeue_valid,
  output logic [31:0]  requeue_stripe,
  output logic [3:0]   requeue_members,
  output logic [3:0]   requeue_retry,
  output logic [1:0]   notify_hit      // a hit answered on port K this cycle
);

  // NOTIFY PORTS
  logic [1:0]  notify_ready;
  logic [1:0]  notify_valid;
  logic [31:0] notify_stripe [2];
  logic [1:0]  answer_ack;
  logic [1:0]  answer_hit;

  assign notify_valid = {wn1_valid, wn0_valid};
  assign notify_stripe[0] = wn0_stripe;
  assign notify_stripe[1] = wn1_stripe;

  assign wn0_ready = notify_ready[0];
  assign wn1_ready = notify_ready[1];
  assign wn0_ack = answer_ack[0];
  assign wn1_ack = answer_ack[1];
  assign wn0_hit = answer_hit[0];
  assign wn1_hit = answer_hit[1];

  // The ready flops take the pin as their reset, so the ports close one edge
  // before the table is reset.
  always_ff @(posedge clk) begin
    if (!rst_pin_n)
      notify_ready <= 2'b00;
    else
      notify_ready <= 2'b11;
  end

  // LOCK ENTRIES
  logic [3:0]  valid;
  logic [3:0]  stale;
  logic [31:0] stripe [4];
  logic [3:0]  members [4];
  logic [3:0]  retry [4];
  logic [3:0]  match [2];             // compare stage hit, per port and entry
  logic [3:0]  alloc_select;
  logic [3:0]  commit_select;

  assign alloc_select = {3'b000, alloc_valid} << alloc_tag;
  assign commit_select = {3'b000, commit_valid} << commit_tag;

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 4; tag++) begin
      if (!rst_n) begin
        valid[tag] <= 1'b0;
        stale[tag] <= 1'b0;
      end else if (alloc_select[tag]) begin
        valid[tag] <= 1'b1;
        stale[tag] <= 1'b0;
      end else if (commit_select[tag]) begin
        valid[tag] <= 1'b0;
        stale[tag] <= 1'b0;
      end else if (match[0][tag] || match[1][tag]) begin
        stale[tag] <= 1'b1;
      end
    end
  end

  // A free entry loads the fields of the request for its tag in every cycle,
  // so they are in place at the transfer and the late alloc_valid steers only
  // the valid and stale bits. The fields of a free entry are never used.
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 4; tag++) begin
      if (!valid[tag] && alloc_tag == 2'(tag)) begin
        stripe[tag] <= alloc_stripe;
        members[tag] <= alloc_members;
        retry[tag] <= alloc_retry;
      end
    end
  end

  // NOTIFY PIPELINES
  // Only the sample stage is gated by ready. The later stages have no
  // reset, so a notify taken at the edge that closes the port is still
  // compared with the table as it stood and answered at t+3.
  logic [1:0]  sample_valid;
  logic [31:0] sample_stripe [2];
  logic [1:0]  compare_valid;
  logic [1:0]  compare_hit;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      sample_valid[port] <= notify_valid[port] & notify_ready[port];
      sample_stripe[port] <= notify_stripe[port];
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int tag = 0; tag < 4; tag++) begin
        match[port][tag] = sample_valid[port] & valid[tag] & (stripe[tag] == sample_stripe[port]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      compare_valid[port] <= sample_valid[port];
      compare_hit[port] <= |match[port];
      answer_ack[port] <= compare_valid[port];
      answer_hit[port] <= compare_hit[port];
    end
  end

  assign notify_hit = compare_hit;

  // TABLE VIEW
  always_comb begin
    for (int tag = 0; tag < 4; tag++) begin
      entry_stripe[32*tag +: 32] = stripe[tag];
      entry_members[4*tag +: 4] = members[tag];
      entry_retry[4*tag +: 4] = retry[tag];
    end
  end

  assign entry_valid = valid;
  assign entry_stale_view = stale | match[0] | match[1];

  // REQUEUE
  // The decision uses the same stale view and limit as the record that the
  // egress loads at this commit edge, so the two always agree.
  logic       commit_stale;
  logic [3:0] commit_retry;

  assign commit_stale = entry_stale_view[commit_tag];
  assign commit_retry = retry[commit_tag];

  always_ff @(posedge clk) begin
    if (!rst_n)
      requeue_valid <= 1'b0;
    else
      requeue_valid <= commit_valid & commit_stale & (commit_retry < cfg_retry_limit);
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      requeue_stripe <= stripe[commit_tag];
      requeue_members <= members[commit_tag];
      requeue_retry <= commit_retry + 4'd1;
    end
  end

  // PROTOCOL CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      if (alloc_valid)
        alloc_of_free_entry: assert (!valid[alloc_tag]);
      if (commit_valid)
        commit_of_held_entry: assert (valid[commit_tag]);
    end
  end

endmodule
