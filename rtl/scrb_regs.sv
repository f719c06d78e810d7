// Core side of the register ring: configuration copy, counters and status.
module scrb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         x_req,          // from ring_clk, held until x_ack
  input  logic [1:0]   x_op,           // 0 configuration write, 1 core read, 2 push
  input  logic [7:0]   x_addr,
  input  logic [35:0]  x_wdata,        // {N-1, value}
  output logic         x_ack,
  output logic [31:0]  x_rdata,
  output logic         x_err,
  output logic         cfg_enable,
  output logic [15:0]  cfg_entry_timeout,
  output logic [23:0]  cfg_stripe_timeout,
  output logic [3:0]   cfg_retry_limit,
  output logic         push_valid,
  output logic [31:0]  push_stripe,
  output logic [3:0]   push_members,
  input  logic         push_accept,
  input  logic [3:0]   desc_level,
  input  logic [2:0]   requeue_level,
  input  logic [3:0]   entry_valid,
  input  logic         commit_valid,
  input  logic [2:0]   commit_verdict,
  input  logic [1:0]   notify_hit,
  input  logic [1:0]   foreign_beat
);
endmodule
