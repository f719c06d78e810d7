// Accumulation window: entry tags, member maps, completion, drain order and timeouts.
module scrb_window #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // ingress heads
  input  logic             head0_valid,
  input  logic [1:0]       head0_tag,
  input  logic [3:0]       head0_member,
  input  logic [7:0]       head0_beat,
  output logic             head0_pop,
  input  logic             head1_valid,
  input  logic [1:0]       head1_tag,
  input  logic [3:0]       head1_member,
  input  logic [7:0]       head1_beat,
  output logic             head1_pop,

  // to the lane groups, same cycle as the pop
  output logic             issue0_valid,
  output logic [DEPTH-1:0] issue0_entry,
  output logic             issue1_valid,
  output logic [DEPTH-1:0] issue1_entry,

  // lock table view
  input  logic [3:0]       tag_valid,
  input  logic [15:0]      tag_members,    // N-1 of tag t at [4t+3:4t]
  input  logic             alloc_valid,    // a tag is allocated this cycle
  input  logic [1:0]       alloc_tag,

  // syndrome buffer pairs
  input  logic [1:0]       pair_free,      // pair p is FREE
  output logic             claim_valid,    // fill of pair claim_pair starts for claim_tag
  output logic             claim_pair,
  output logic [1:0]       claim_tag,

  // drain register
  output logic             drain_valid,
  output logic [DEPTH-1:0] drain_entry,
  output logic             drain_write,
  output logic             drain_last,
  output logic             drain_pair,
  output logic [7:0]       drain_beat,

  // per-tag protocol flags {timeout, order, duplicate, late, member}, cleared at allocation
  output logic [19:0]      tag_flags,

  // configuration and events
  input  logic [15:0]      cfg_entry_timeout,
  input  logic [23:0]      cfg_stripe_timeout,
  output logic [1:0]       foreign_beat    // a beat dropped for a tag with no lock entry, per port
);
endmodule
