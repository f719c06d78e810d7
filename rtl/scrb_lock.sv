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
endmodule
