// RAID 6 parity-verify scrub engine, top level.
module scrb #(
  parameter int WINDOW_DEPTH = 9,
  parameter int SCAN_CHAINS = 40
) (
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,

  // INGRESS
  input  logic                   in0_tvalid,
  output logic                   in0_tready,
  input  logic [127:0]           in0_tdata,
  input  logic [13:0]            in0_tuser,
  input  logic                   in1_tvalid,
  output logic                   in1_tready,
  input  logic [127:0]           in1_tdata,
  input  logic [13:0]            in1_tuser,

  // FETCH REQUEST
  output logic                   fr_valid,
  input  logic                   fr_ready,
  output logic [31:0]            fr_stripe,
  output logic [3:0]             fr_members,
  output logic [1:0]             fr_tag,

  // EGRESS
  output logic                   eg_tvalid,
  input  logic                   eg_tready,
  output logic [127:0]           eg_tdata,
  output logic [0:0]             eg_tuser,
  output logic                   eg_tlast,

  // WRITE NOTIFY
  input  logic                   wn0_valid,
  output logic                   wn0_ready,
  input  logic [31:0]            wn0_stripe,
  output logic                   wn0_ack,
  output logic                   wn0_hit,
  input  logic                   wn1_valid,
  output logic                   wn1_ready,
  input  logic [31:0]            wn1_stripe,
  output logic                   wn1_ack,
  output logic                   wn1_hit,

  // REGISTER RING
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic [31:0]            ring_out_data,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESET REGISTERS
  logic core_rst_q;
  logic ring_rst_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst_n;
  end

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // INGRESS
  logic         head0_valid;
  logic [127:0] head0_data;
  logic [1:0]   head0_tag;
  logic [3:0]   head0_member;
  logic [7:0]   head0_beat;
  logic         head0_pop;
  logic         head1_valid;
  logic [127:0] head1_data;
  logic [1:0]   head1_tag;
  logic [3:0]   head1_member;
  logic [7:0]   head1_beat;
  logic         head1_pop;

  scrb_ingress u_ingress0 (
    .clk         (core_clk),
    .rst_pin_n   (core_rst_n),
    .rst_n       (core_rst_q),
    .in_tvalid   (in0_tvalid),
    .in_tready   (in0_tready),
    .in_tdata    (in0_tdata),
    .in_tuser    (in0_tuser),
    .head_valid  (head0_valid),
    .head_data   (head0_data),
    .head_tag    (head0_tag),
    .head_member (head0_member),
    .head_beat   (head0_beat),
    .head_pop    (head0_pop)
  );

  scrb_ingress u_ingress1 (
    .clk         (core_clk),
    .rst_pin_n   (core_rst_n),
    .rst_n       (core_rst_q),
    .in_tvalid   (in1_tvalid),
    .in_tready   (in1_tready),
    .in_tdata    (in1_tdata),
    .in_tuser    (in1_tuser),
    .head_valid  (head1_valid),
    .head_data   (head1_data),
    .head_tag    (head1_tag),
    .head_member (head1_member),
    .head_beat   (head1_beat),
    .head_pop    (head1_pop)
  );

  // GF LANES
  logic                    issue0_valid;
  logic [WINDOW_DEPTH-1:0] issue0_entry;
  logic                    issue1_valid;
  logic [WINDOW_DEPTH-1:0] issue1_entry;
  logic [WINDOW_DEPTH-1:0] product0_hit;
  logic [255:0]            product0;
  logic [WINDOW_DEPTH-1:0] product1_hit;
  logic [255:0]            product1;

  scrb_gf_lanes #(
    .DEPTH (WINDOW_DEPTH)
  ) u_lanes0 (
    .clk          (core_clk),
    .rst_n        (core_rst_q),
    .issue_valid  (issue0_valid),
    .issue_data   (head0_data),
    .issue_member (head0_member),
    .issue_entry  (issue0_entry),
    .product_hit  (product0_hit),
    .product      (product0)
  );

  scrb_gf_lanes #(
    .DEPTH (WINDOW_DEPTH)
  ) u_lanes1 (
    .clk          (core_clk),
    .rst_n        (core_rst_q),
    .issue_valid  (issue1_valid),
    .issue_data   (head1_data),
    .issue_member (head1_member),
    .issue_entry  (issue1_entry),
    .product_hit  (product1_hit),
    .product      (product1)
  );

  // WINDOW
  logic [3:0]              entry_valid;
  logic [127:0]            entry_stripe;
  logic [15:0]             entry_members;
  logic [15:0]             entry_retry;
  logic [3:0]              entry_stale_view;
  logic                    alloc_valid;
  logic [1:0]              alloc_tag;
  logic [31:0]             alloc_stripe;
  logic [3:0]              alloc_members;
  logic [3:0]              alloc_retry;
  logic [1:0]              pair_free;
  logic [1:0]              pair_full;
  logic [3:0]              pair_owner;
  logic                    claim_valid;
  logic                    claim_pair;
  logic [1:0]              claim_tag;
  logic                    drain_valid;
  logic [WINDOW_DEPTH-1:0] drain_entry;
  logic                    drain_write;
  logic                    drain_last;
  logic                    drain_pair;
  logic [7:0]              drain_beat;
  logic [19:0]             tag_flags;
  logic [1:0]              foreign_beat;
  logic                    cfg_enable;
  logic [15:0]             cfg_entry_timeout;
  logic [23:0]             cfg_stripe_timeout;
  logic [3:0]              cfg_retry_limit;

  scrb_window #(
    .DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                (core_clk),
    .rst_n              (core_rst_q),
    .head0_valid        (head0_valid),
    .head0_tag          (head0_tag),
    .head0_member       (head0_member),
    .head0_beat         (head0_beat),
    .head0_pop          (head0_pop),
    .head1_valid        (head1_valid),
    .head1_tag          (head1_tag),
    .head1_member       (head1_member),
    .head1_beat         (head1_beat),
    .head1_pop          (head1_pop),
    .issue0_valid       (issue0_valid),
    .issue0_entry       (issue0_entry),
    .issue1_valid       (issue1_valid),
    .issue1_entry       (issue1_entry),
    .tag_valid          (entry_valid),
    .tag_members        (entry_members),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .pair_free          (pair_free),
    .claim_valid        (claim_valid),
    .claim_pair         (claim_pair),
    .claim_tag          (claim_tag),
    .drain_valid        (drain_valid),
    .drain_entry        (drain_entry),
    .drain_write        (drain_write),
    .drain_last         (drain_last),
    .drain_pair         (drain_pair),
    .drain_beat         (drain_beat),
    .tag_flags          (tag_flags),
    .cfg_entry_timeout  (cfg_entry_timeout),
    .cfg_stripe_timeout (cfg_stripe_timeout),
    .foreign_beat       (foreign_beat)
  );

  // ACCUMULATOR
  logic         syndrome_valid;
  logic [255:0] syndrome_data;
  logic         syndrome_write;
  logic         syndrome_last;
  logic         syndrome_pair;
  logic [7:0]   syndrome_beat;

  scrb_accum #(
    .DEPTH (WINDOW_DEPTH)
  ) u_accum (
    .clk         (core_clk),
    .rst_n       (core_rst_q),
    .scan_en     (scan_en),
    .hit0        (product0_hit),
    .product0    (product0),
    .hit1        (product1_hit),
    .product1    (product1),
    .drain_valid (drain_valid),
    .drain_entry (drain_entry),
    .drain_write (drain_write),
    .drain_last  (drain_last),
    .drain_pair  (drain_pair),
    .drain_beat  (drain_beat),
    .out_valid   (syndrome_valid),
    .out_data    (syndrome_data),
    .out_write   (syndrome_write),
    .out_last    (syndrome_last),
    .out_pair    (syndrome_pair),
    .out_beat    (syndrome_beat)
  );

  // SYNDROME BUFFERS
  logic         loc_take;
  logic         loc_take_pair;
  logic         loc_rd_valid;
  logic         loc_rd_pair;
  logic [7:0]   loc_rd_addr;
  logic [127:0] loc_rd_data_p;
  logic [127:0] loc_rd_data_q;
  logic         eg_rd_valid;
  logic         eg_rd_pair;
  logic         eg_rd_q;
  logic [7:0]   eg_rd_addr;
  logic [127:0] eg_rd_data;
  logic         eg_done;
  logic         eg_done_pair;

  scrb_syndrome u_syndrome (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .scan_en       (scan_en),
    .in_valid      (syndrome_valid),
    .in_data       (syndrome_data),
    .in_write      (syndrome_write),
    .in_last       (syndrome_last),
    .in_pair       (syndrome_pair),
    .in_beat       (syndrome_beat),
    .claim_valid   (claim_valid),
    .claim_pair    (claim_pair),
    .claim_tag     (claim_tag),
    .pair_free     (pair_free),
    .pair_full     (pair_full),
    .pair_owner    (pair_owner),
    .loc_take      (loc_take),
    .loc_take_pair (loc_take_pair),
    .loc_rd_valid  (loc_rd_valid),
    .loc_rd_pair   (loc_rd_pair),
    .loc_rd_addr   (loc_rd_addr),
    .loc_rd_data_p (loc_rd_data_p),
    .loc_rd_data_q (loc_rd_data_q),
    .eg_rd_valid   (eg_rd_valid),
    .eg_rd_pair    (eg_rd_pair),
    .eg_rd_q       (eg_rd_q),
    .eg_rd_addr    (eg_rd_addr),
    .eg_rd_data    (eg_rd_data),
    .eg_done       (eg_done),
    .eg_done_pair  (eg_done_pair)
  );

  // LOCALIZER
  logic        res_valid;
  logic        res_ready;
  logic [1:0]  res_tag;
  logic        res_pair;
  logic [2:0]  res_verdict;
  logic [3:0]  res_z;
  logic [12:0] res_bad_bytes;

  scrb_localizer u_localizer (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .pair_full     (pair_full),
    .pair_owner    (pair_owner),
    .loc_take      (loc_take),
    .loc_take_pair (loc_take_pair),
    .tag_members   (entry_members),
    .rd_valid      (loc_rd_valid),
    .rd_pair       (loc_rd_pair),
    .rd_addr       (loc_rd_addr),
    .rd_data_p     (loc_rd_data_p),
    .rd_data_q     (loc_rd_data_q),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_tag       (res_tag),
    .res_pair      (res_pair),
    .res_verdict   (res_verdict),
    .res_z         (res_z),
    .res_bad_bytes (res_bad_bytes)
  );

  // EGRESS
  logic       commit_valid;
  logic [1:0] commit_tag;
  logic [2:0] commit_verdict;

  scrb_egress u_egress (
    .clk              (core_clk),
    .rst_pin_n        (core_rst_n),
    .rst_n            (core_rst_q),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_tag          (res_tag),
    .res_pair         (res_pair),
    .res_verdict      (res_verdict),
    .res_z            (res_z),
    .res_bad_bytes    (res_bad_bytes),
    .entry_stripe     (entry_stripe),
    .entry_members    (entry_members),
    .entry_retry      (entry_retry),
    .entry_stale_view (entry_stale_view),
    .tag_flags        (tag_flags),
    .cfg_retry_limit  (cfg_retry_limit),
    .commit_valid     (commit_valid),
    .commit_tag       (commit_tag),
    .commit_verdict   (commit_verdict),
    .rd_valid         (eg_rd_valid),
    .rd_pair          (eg_rd_pair),
    .rd_q             (eg_rd_q),
    .rd_addr          (eg_rd_addr),
    .rd_data          (eg_rd_data),
    .done             (eg_done),
    .done_pair        (eg_done_pair),
    .eg_tvalid        (eg_tvalid),
    .eg_tready        (eg_tready),
    .eg_tdata         (eg_tdata),
    .eg_tuser         (eg_tuser),
    .eg_tlast         (eg_tlast)
  );

  // LOCK TABLE
  logic        requeue_valid;
  logic [31:0] requeue_stripe;
  logic [3:0]  requeue_members;
  logic [3:0]  requeue_retry;
  logic [1:0]  notify_hit;

  scrb_lock u_lock (
    .clk              (core_clk),
    .rst_pin_n        (core_rst_n),
    .rst_n            (core_rst_q),
    .wn0_valid        (wn0_valid),
    .wn0_ready        (wn0_ready),
    .wn0_stripe       (wn0_stripe),
    .wn0_ack          (wn0_ack),
    .wn0_hit          (wn0_hit),
    .wn1_valid        (wn1_valid),
    .wn1_ready        (wn1_ready),
    .wn1_stripe       (wn1_stripe),
    .wn1_ack          (wn1_ack),
    .wn1_hit          (wn1_hit),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_stripe     (alloc_stripe),
    .alloc_members    (alloc_members),
    .alloc_retry      (alloc_retry),
    .commit_valid     (commit_valid),
    .commit_tag       (commit_tag),
    .cfg_retry_limit  (cfg_retry_limit),
    .entry_valid      (entry_valid),
    .entry_stripe     (entry_stripe),
    .entry_members    (entry_members),
    .entry_retry      (entry_retry),
    .entry_stale_view (entry_stale_view),
    .requeue_valid    (requeue_valid),
    .requeue_stripe   (requeue_stripe),
    .requeue_members  (requeue_members),
    .requeue_retry    (requeue_retry),
    .notify_hit       (notify_hit)
  );

  // STRIPE QUEUE
  logic        push_valid;
  logic [31:0] push_stripe;
  logic [3:0]  push_members;
  logic        push_accept;
  logic [3:0]  desc_level;
  logic [2:0]  requeue_level;

  scrb_queue u_queue (
    .clk             (core_clk),
    .rst_pin_n       (core_rst_n),
    .rst_n           (core_rst_q),
    .push_valid      (push_valid),
    .push_stripe     (push_stripe),
    .push_members    (push_members),
    .push_accept     (push_accept),
    .requeue_valid   (requeue_valid),
    .requeue_stripe  (requeue_stripe),
    .requeue_members (requeue_members),
    .requeue_retry   (requeue_retry),
    .cfg_enable      (cfg_enable),
    .entry_valid     (entry_valid),
    .fr_valid        (fr_valid),
    .fr_ready        (fr_ready),
    .fr_stripe       (fr_stripe),
    .fr_members      (fr_members),
    .fr_tag          (fr_tag),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (alloc_tag),
    .alloc_stripe    (alloc_stripe),
    .alloc_members   (alloc_members),
    .alloc_retry     (alloc_retry),
    .desc_level      (desc_level),
    .requeue_level   (requeue_level)
  );

  // CORE REGISTERS
  logic        x_req;
  logic [1:0]  x_op;
  logic [7:0]  x_addr;
  logic [35:0] x_wdata;
  logic        x_ack;
  logic [31:0] x_rdata;
  logic        x_err;

  scrb_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_q),
    .x_req              (x_req),
    .x_op               (x_op),
    .x_addr             (x_addr),
    .x_wdata            (x_wdata),
    .x_ack              (x_ack),
    .x_rdata            (x_rdata),
    .x_err              (x_err),
    .cfg_enable         (cfg_enable),
    .cfg_entry_timeout  (cfg_entry_timeout),
    .cfg_stripe_timeout (cfg_stripe_timeout),
    .cfg_retry_limit    (cfg_retry_limit),
    .push_valid         (push_valid),
    .push_stripe        (push_stripe),
    .push_members       (push_members),
    .push_accept        (push_accept),
    .desc_level         (desc_level),
    .requeue_level      (requeue_level),
    .entry_valid        (entry_valid),
    .commit_valid       (commit_valid),
    .commit_verdict     (commit_verdict),
    .notify_hit         (notify_hit),
    .foreign_beat       (foreign_beat)
  );

  // REGISTER RING
  scrb_ring u_ring (
    .clk            (ring_clk),
    .rst_pin_n      (ring_rst_n),
    .rst_n          (ring_rst_q),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .core_running   (core_rst_q),
    .x_req          (x_req),
    .x_op           (x_op),
    .x_addr         (x_addr),
    .x_wdata        (x_wdata),
    .x_ack          (x_ack),
    .x_rdata        (x_rdata),
    .x_err          (x_err)
  );

endmodule
