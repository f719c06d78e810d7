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
endmodule
