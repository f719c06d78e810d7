// Stripe queue: firmware descriptors, requeues and the fetch request.
module scrb_queue (
  input  logic         clk,
  input  logic         rst_pin_n,      // raw reset pin, for fr_valid
  input  logic         rst_n,
  input  logic         push_valid,
  input  logic [31:0]  push_stripe,
  input  logic [3:0]   push_members,
  output logic         push_accept,    // same cycle as push_valid
  input  logic         requeue_valid,
  input  logic [31:0]  requeue_stripe,
  input  logic [3:0]   requeue_members,
  input  logic [3:0]   requeue_retry,
  input  logic         cfg_enable,
  input  logic [3:0]   entry_valid,
  output logic         fr_valid,
  input  logic         fr_ready,
  output logic [31:0]  fr_stripe,
  output logic [3:0]   fr_members,
  output logic [1:0]   fr_tag,
  output logic         alloc_valid,
  output logic [1:0]   alloc_tag,
  output logic [31:0]  alloc_stripe,
  output logic [3:0]   alloc_members,
  output logic [3:0]   alloc_retry,
  output logic [3:0]   desc_level,
  output logic [2:0]   requeue_level
);

  // DESCRIPTOR QUEUE
  logic [35:0] desc_place [8];        // {N-1, stripe}
  logic [2:0]  desc_head;
  logic [2:0]  desc_tail;
  logic [3:0]  desc_count;
  logic [3:0]  desc_count_kept;
  logic [3:0]  desc_count_popped;
  logic        desc_push;
  logic        desc_pop;

  assign push_accept = (desc_count != 4'd8) & (push_members >= 4'd3);
  assign desc_push = push_valid & push_accept;
  assign desc_count_kept = desc_count + {3'd0, desc_push};
  assign desc_count_popped = desc_count_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (desc_push)
      desc_place[desc_tail] <= {push_members, push_stripe};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_head <= 3'd0;
      desc_tail <= 3'd0;
      desc_count <= 4'd0;
    end else begin
      desc_head <= desc_head + {2'd0, desc_pop};
      desc_tail <= desc_tail + {2'd0, desc_push};
      desc_count <= desc_pop ? desc_count_popped : desc_count_kept;
    end
  end

  // REQUEUE QUEUE
  logic [39:0] requeue_place [4];     // {retry, N-1, stripe}
  logic [1:0]  requeue_head;
  logic [1:0]  requeue_tail;
  logic [2:0]  requeue_count;
  logic [2:0]  requeue_count_kept;
  logic [2:0]  requeue_count_popped;
  logic        requeue_push;
  logic        requeue_pop;
  logic        requeue_through;       // requeue_valid goes straight to fr_*

  assign requeue_push = requeue_valid & ~requeue_through;
  assign requeue_count_kept = requeue_count + {2'd0, requeue_valid};
  assign requeue_count_popped = requeue_count_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (requeue_push)
      requeue_place[requeue_tail] <= {requeue_retry, requeue_members, requeue_stripe};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requeue_head <= 2'd0;
      requeue_tail <= 2'd0;
      requeue_count <= 3'd0;
    end else begin
      requeue_head <= requeue_head + {1'b0, requeue_pop};
      requeue_tail <= requeue_tail + {1'b0, requeue_push};
      requeue_count <= (requeue_pop | requeue_through) ? requeue_count_popped : requeue_count_kept;
    end
  end

  // SOURCE SELECT
  // A requeue that arrives with requeue_valid is a candidate in that same
  // cycle, behind the requeue queue and ahead of the descriptors. Without
  // this a descriptor could overtake a stripe that committed stale one edge
  // earlier, and five requeues could then be waiting for four places.
  logic        requeue_held;
  logic        desc_held;
  logic        take_requeue_queue;
  logic        take_requeue_input;
  logic        take_desc;
  logic [39:0] source;

  assign requeue_held = requeue_count != 3'd0;
  assign desc_held = desc_count != 4'd0;
  assign take_requeue_queue = requeue_held;
  assign take_requeue_input = ~requeue_held & requeue_valid;
  assign take_desc = ~requeue_held & ~requeue_valid & desc_held;

  always_comb begin
    if (take_requeue_queue)
      source = requeue_place[requeue_head];
    else if (take_requeue_input)
      source = {requeue_retry, requeue_members, requeue_stripe};
    else
      source = {4'd0, desc_place[desc_head]};
  end

  // FETCH REQUEST
  // A new request loads when the next tag's lock entry is free, either into
  // an idle request register or in the cycle that the current one is taken.
  // fr_ready arrives late, so it enters only the last gate of load, and the
  // queue counts choose between values formed before it.
  logic [1:0]  tag_next;
  logic [3:0]  fr_retry;
  logic        can_load;
  logic        load_idle;
  logic        load_after;
  logic        load;

  assign can_load = rst_n & cfg_enable & ~entry_valid[tag_next]
                    & (take_requeue_queue | take_requeue_input | take_desc);
  assign load_idle = can_load & ~fr_valid;
  assign load_after = can_load & fr_valid;
  assign load = load_idle | (load_after & fr_ready);
  assign desc_pop = load & take_desc;
  assign requeue_pop = load & take_requeue_queue;
  assign requeue_through = load & take_requeue_input;

  always_ff @(posedge clk) begin
    if (!rst_pin_n)
      fr_valid <= 1'b0;
    else if (load)
      fr_valid <= 1'b1;
    else if (fr_ready)
      fr_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_next <= 2'd0;
      fr_tag <= 2'd0;
      fr_stripe <= 32'd0;
      fr_members <= 4'd0;
      fr_retry <= 4'd0;
    end else if (load) begin
      tag_next <= tag_next + 2'd1;
      fr_tag <= tag_next;
      {fr_retry, fr_members, fr_stripe} <= source;
    end
  end

  // ALLOCATION
  assign alloc_valid = fr_valid & fr_ready;
  assign alloc_tag = fr_tag;
  assign alloc_stripe = fr_stripe;
  assign alloc_members = fr_members;
  assign alloc_retry = fr_retry;

  // STATUS
  assign desc_level = desc_count;
  assign requeue_level = requeue_count;

  // PROTOCOL CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      if (requeue_push)
        requeue_place_free: assert (requeue_count != 3'd4 || requeue_pop);
    end
  end

endmodule
