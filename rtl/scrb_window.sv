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

  // HEADS
  logic       head_valid [2];
  logic [1:0] head_tag [2];
  logic [3:0] head_member [2];
  logic [7:0] head_beat [2];

  assign head_valid[0] = head0_valid;
  assign head_tag[0] = head0_tag;
  assign head_member[0] = head0_member;
  assign head_beat[0] = head0_beat;
  assign head_valid[1] = head1_valid;
  assign head_tag[1] = head1_tag;
  assign head_member[1] = head1_member;
  assign head_beat[1] = head1_beat;

  // ENTRY STATE
  logic [DEPTH-1:0] entry_valid;
  logic [1:0]       entry_tag [DEPTH];
  logic [7:0]       entry_beat [DEPTH];
  logic [15:0]      entry_map [DEPTH];     // members arrived
  logic [DEPTH-1:0] entry_closed;          // timed out, drains without a write
  logic [DEPTH-1:0] entry_touched;         // took a beat at the last edge
  logic [15:0]      entry_timer [DEPTH];   // cycles since the last beat
  logic [DEPTH-1:0] entry_seen;            // already waiting for the drain

  // PAIR STATE
  logic [1:0]       pair_filling;          // claimed, fill not yet ended by a marker
  logic [1:0]       pair_aborted;          // stripe timeout, waiting for its entries to drain
  logic [1:0]       pair_owner;            // bit 1 of the tag that last claimed the pair
  logic [255:0]     drained [2];

  // STRIPE TIMER STATE
  logic [3:0]       tag_ended;
  logic [1:0]       oldest;                // oldest tag whose fill has not ended
  logic [23:0]      stripe_timer;
  logic             oldest_beat;           // the oldest stripe had a beat at the last edge
  logic             timer_hold;            // a head waited for a held pair in the last cycle

  // MEMBER SETS
  logic [15:0] member_set [4];

  for (genvar t = 0; t < 4; t++) begin : g_set
    for (genvar m = 0; m < 14; m++) begin : g_data
      assign member_set[t][m] = tag_members[4*t +: 4] >= 4'(m + 2);
    end
    assign member_set[t][15:14] = 2'b11;
  end

  // FREE ENTRY CHOICE
  // Both choices come from registered state, off the lookup path. Port 0
  // takes the lowest free entry and port 1 the highest.
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] free_low;
  logic [DEPTH-1:0] free_high;
  logic             free_any;
  logic             free_two;

  assign free = ~entry_valid;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      free_low[k] = free[k] & ~below;
      below = below | free[k];
    end
  end

  always_comb begin
    logic above;
    above = 1'b0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      free_high[k] = free[k] & ~above;
      above = above | free[k];
    end
  end

  assign free_any = |free;
  assign free_two = |(free & ~free_low);

  // LOOKUP
  logic [DEPTH-1:0] look_hit [2];
  logic [15:0]      look_member_hot [2];
  logic             look_foreign [2];
  logic             look_fill_late [2];    // the fill of the tag has ended
  logic             look_order [2];        // the stripe two before has not started
  logic             look_wait_pair [2];    // the other tag of the pair holds it
  logic             look_held [2];         // the other tag holds it FULL or BUSY
  logic             look_claim [2];        // pair free, this beat starts the fill
  logic             look_normal [2];
  logic             look_member_ok [2];
  logic             look_hit_any [2];
  logic             look_late [2];
  logic             look_duplicate [2];

  for (genvar port = 0; port < 2; port++) begin : g_look
    logic             pair;
    logic             own;
    logic             active;
    logic             free_state;
    logic [DEPTH-1:0] map_bit;
    logic             draining;
    logic             drained_bit;

    // pair rules
    assign pair = head_tag[port][0];
    assign own = pair_owner[pair] == head_tag[port][1];
    assign active = pair_filling[pair] & ~pair_aborted[pair];
    assign free_state = ~pair_filling[pair] & pair_free[pair];

    // A beat of the newer tag waits while the older one still fills, since
    // the older stripe's last beats may still sit in the other port. The
    // owner tag without a fill is either a fill that has ended or a new
    // stripe whose predecessor on the pair has not started.
    assign look_foreign[port] = ~tag_valid[head_tag[port]];
    assign look_fill_late[port] = own & ~active & (pair_filling[pair] | tag_ended[head_tag[port]]);
    assign look_order[port] = own & ~pair_filling[pair] & ~tag_ended[head_tag[port]];
    assign look_wait_pair[port] = ~own & ~free_state;
    assign look_held[port] = ~own & ~pair_filling[pair] & ~pair_free[pair];
    assign look_claim[port] = ~own & free_state;
    assign look_normal[port] = (own & active) | look_claim[port];

    // member checks
    assign look_member_hot[port] = 16'd1 << head_member[port];
    assign look_member_ok[port] = member_set[head_tag[port]][head_member[port]];

    // entry compare
    for (genvar k = 0; k < DEPTH; k++) begin : g_cam
      assign look_hit[port][k] = entry_valid[k] & (entry_tag[k] == head_tag[port]) & (entry_beat[k] == head_beat[port]);
      assign map_bit[k] = entry_map[k][head_member[port]];
    end

    assign look_hit_any[port] = |look_hit[port];
    assign look_duplicate[port] = |(look_hit[port] & map_bit);

    // The map bit of a slot in the drain register is set one edge later,
    // so the register is compared as well.
    assign draining = drain_valid & ~drain_last & (drain_pair == pair) & (drain_beat == head_beat[port]);
    assign drained_bit = drained[pair][head_beat[port]] | draining;
    assign look_late[port] = look_hit_any[port] ? |(look_hit[port] & entry_closed) : drained_bit;
  end

  // PORT DECISIONS
  logic             same_key;
  logic             duplicate_pair;        // port 1 carries port 0's beat
  logic             live [2];
  logic             place [2];
  logic             need_new [2];
  logic             wait_head [2];
  logic             pop [2];
  logic             issue [2];
  logic             alloc [2];
  logic             share;
  logic [DEPTH-1:0] issue_entry [2];
  logic             expiry_claim;

  assign same_key = (head_tag[0] == head_tag[1]) & (head_beat[0] == head_beat[1]);
  assign duplicate_pair = head_valid[0] & same_key & (head_member[0] == head_member[1]);

  assign live[0] = head_valid[0] & ~look_foreign[0];
  assign live[1] = head_valid[1] & ~look_foreign[1];

  assign place[0] = live[0] & look_normal[0] & look_member_ok[0] & ~look_late[0] & ~look_duplicate[0];
  assign place[1] = live[1] & look_normal[1] & look_member_ok[1] & ~look_late[1] & ~look_duplicate[1] & ~duplicate_pair;

  assign need_new[0] = place[0] & ~look_hit_any[0];
  assign need_new[1] = place[1] & ~look_hit_any[1];

  // port 0
  assign wait_head[0] = live[0] & (look_wait_pair[0] | (look_claim[0] & expiry_claim) | (need_new[0] & ~free_any));
  assign alloc[0] = need_new[0] & ~wait_head[0];
  assign issue_entry[0] = look_hit_any[0] ? look_hit[0] : free_low;

  // port 1
  // Two first beats that claim different pairs cannot both be announced
  // on the one claim port, so port 1 waits a cycle.
  assign share = need_new[1] & alloc[0] & same_key;
  assign wait_head[1] = live[1] & (look_wait_pair[1]
                        | (look_claim[1] & (expiry_claim | (live[0] & look_claim[0] & (head_tag[0][0] != head_tag[1][0]))))
                        | (need_new[1] & ~share & ~(alloc[0] ? free_two : free_any)));
  assign alloc[1] = need_new[1] & ~share & ~wait_head[1];
  assign issue_entry[1] = look_hit_any[1] ? look_hit[1] : ((alloc[0] & ~share) ? free_high : free_low);

  for (genvar port = 0; port < 2; port++) begin : g_pop
    assign pop[port] = head_valid[port] & ~wait_head[port];
    assign issue[port] = place[port] & ~wait_head[port];
  end

  assign head0_pop = pop[0];
  assign head1_pop = pop[1];
  assign issue0_valid = issue[0];
  assign issue0_entry = issue_entry[0];
  assign issue1_valid = issue[1];
  assign issue1_entry = issue_entry[1];

  // DROPS
  logic drop_member [2];
  logic drop_late [2];
  logic drop_duplicate [2];
  logic drop_order [2];

  for (genvar port = 0; port < 2; port++) begin : g_drop
    logic checked;

    assign checked = pop[port] & live[port] & look_normal[port] & look_member_ok[port];
    assign drop_member[port] = pop[port] & live[port] & look_normal[port] & ~look_member_ok[port];
    assign drop_late[port] = (pop[port] & live[port] & look_fill_late[port]) | (checked & look_late[port]);
    assign drop_order[port] = pop[port] & live[port] & look_order[port];
  end

  assign drop_duplicate[0] = pop[0] & live[0] & look_normal[0] & look_member_ok[0] & ~look_late[0] & look_duplicate[0];
  assign drop_duplicate[1] = pop[1] & live[1] & look_normal[1] & look_member_ok[1] & ~look_late[1] & (look_duplicate[1] | duplicate_pair);

  always_ff @(posedge clk) begin
    if (!rst_n)
      foreign_beat <= 2'b00;
    else
      foreign_beat <= {head_valid[1] & look_foreign[1], head_valid[0] & look_foreign[0]};
  end

  // CLAIMS
  logic head_claim [2];

  assign head_claim[0] = pop[0] & live[0] & look_claim[0];
  assign head_claim[1] = pop[1] & live[1] & look_claim[1];

  always_comb begin
    claim_valid = expiry_claim | head_claim[0] | head_claim[1];
    if (expiry_claim)
      claim_tag = oldest;
    else if (head_claim[0])
      claim_tag = head_tag[0];
    else
      claim_tag = head_tag[1];
  end

  assign claim_pair = claim_tag[0];

  // COMPLETION AND CLOSING
  logic [DEPTH-1:0] complete;
  logic [DEPTH-1:0] close;
  logic [DEPTH-1:0] candidate;

  for (genvar k = 0; k < DEPTH; k++) begin : g_state
    logic entry_pair;
    logic aborting;
    logic expired;

    assign entry_pair = entry_tag[k][0];
    assign complete[k] = entry_map[k] == member_set[entry_tag[k]];
    assign aborting = pair_filling[entry_pair] & pair_aborted[entry_pair] & (pair_owner[entry_pair] == entry_tag[k][1]);
    assign expired = (cfg_entry_timeout != 16'd0) & (entry_timer[k] >= cfg_entry_timeout) & ~entry_touched[k];
    assign close[k] = entry_valid[k] & ~entry_closed[k] & ~complete[k] & (aborting | expired);
    assign candidate[k] = entry_valid[k] & (complete[k] | entry_closed[k]);
  end

  // DRAIN ORDER
  // Entries drain in the order in which they became complete or closed,
  // and entries that became so in the same cycle by index. age[i][j], for
  // i < j, is set when entry i is ahead of entry j.
  logic             age [DEPTH][DEPTH];
  logic             order_next [DEPTH][DEPTH];
  logic             ahead [DEPTH][DEPTH];
  logic [DEPTH-1:0] arrived;
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] pick;

  assign arrived = candidate & ~entry_seen;

  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_age_column
      if (i < j) begin : g_upper
        assign order_next[i][j] = arrived[j] | (~arrived[i] & age[i][j]);
        assign ahead[i][j] = order_next[i][j];

        always_ff @(posedge clk)
          age[i][j] <= order_next[i][j];
      end else if (i > j) begin : g_lower
        assign ahead[i][j] = ~order_next[j][i];
      end else begin : g_self
        assign ahead[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      blocked[k] = 1'b0;
      for (int j = 0; j < DEPTH; j++)
        blocked[k] = blocked[k] | (candidate[j] & ahead[j][k]);
    end
  end

  // MARKERS
  // A marker ends a fill once every offset is drained, or once an aborted
  // stripe has no entries left. It goes ahead of entries.
  logic [1:0] marker;
  logic       marker_any;

  for (genvar p = 0; p < 2; p++) begin : g_marker
    logic [DEPTH-1:0] left;

    for (genvar k = 0; k < DEPTH; k++) begin : g_left
      assign left[k] = entry_valid[k] & (entry_tag[k] == {pair_owner[p], 1'(p)});
    end

    assign marker[p] = pair_filling[p] & ((&drained[p]) | (pair_aborted[p] & ~|left));
  end

  assign marker_any = |marker;
  assign pick = candidate & ~blocked & {DEPTH{~marker_any}};

  // DRAIN REGISTER (D)
  logic       pick_closed;
  logic       pick_pair;
  logic [7:0] pick_beat;

  always_comb begin
    pick_closed = 1'b0;
    pick_pair = 1'b0;
    pick_beat = 8'd0;
    for (int k = 0; k < DEPTH; k++) begin
      pick_closed = pick_closed | (pick[k] & entry_closed[k]);
      pick_pair = pick_pair | (pick[k] & entry_tag[k][0]);
      pick_beat = pick_beat | (pick[k] ? entry_beat[k] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_valid <= 1'b0;
    else
      drain_valid <= marker_any | |candidate;
  end

  always_ff @(posedge clk) begin
    drain_entry <= pick;
    drain_write <= ~marker_any & ~pick_closed;
    drain_last <= marker_any;
    drain_pair <= marker_any ? ~marker[0] : pick_pair;
    drain_beat <= pick_beat;
  end

  // DRAINED-OFFSET MAPS
  // Updated from the drain register, one edge after the slot.
  for (genvar p = 0; p < 2; p++) begin : g_drained
    logic slot;

    assign slot = drain_valid & (drain_pair == 1'(p));

    always_ff @(posedge clk) begin
      if (!rst_n || (slot && drain_last))
        drained[p] <= '0;
      else if (slot)
        drained[p][drain_beat] <= 1'b1;
    end
  end

  // ENTRY UPDATE
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic take0;
    logic take1;
    logic new0;
    logic new1;

    assign take0 = issue[0] & issue_entry[0][k];
    assign take1 = issue[1] & issue_entry[1][k];
    assign new0 = alloc[0] & free_low[k];
    assign new1 = alloc[1] & issue_entry[1][k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[k] <= 1'b0;
        entry_seen[k] <= 1'b0;
      end else begin
        entry_valid[k] <= new0 | new1 | (entry_valid[k] & ~pick[k]);
        entry_seen[k] <= candidate[k] & ~pick[k];
      end
    end

    always_ff @(posedge clk) begin
      if (new0) begin
        entry_tag[k] <= head_tag[0];
        entry_beat[k] <= head_beat[0];
      end else if (new1) begin
        entry_tag[k] <= head_tag[1];
        entry_beat[k] <= head_beat[1];
      end
    end

    always_ff @(posedge clk) begin
      entry_map[k] <= ((new0 | new1) ? 16'd0 : entry_map[k]) | (take0 ? look_member_hot[0] : 16'd0) | (take1 ? look_member_hot[1] : 16'd0);
      entry_closed[k] <= ~(new0 | new1) & (entry_closed[k] | close[k]);
      entry_touched[k] <= take0 | take1;
    end

    always_ff @(posedge clk) begin
      if (entry_touched[k])
        entry_timer[k] <= 16'd1;
      else if (entry_valid[k] && !timer_hold && !(&entry_timer[k]))
        entry_timer[k] <= entry_timer[k] + 16'd1;
    end
  end

  // PAIR UPDATE
  logic [1:0] marker_pick;
  logic       expire;

  assign marker_pick[0] = marker[0];
  assign marker_pick[1] = marker[1] & ~marker[0];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_filling[p] <= 1'b0;
        pair_aborted[p] <= 1'b0;
        pair_owner[p] <= 1'b1;
      end else if (marker_pick[p]) begin
        pair_filling[p] <= 1'b0;
        pair_aborted[p] <= 1'b0;
      end else begin
        if (claim_valid && claim_pair == 1'(p)) begin
          pair_filling[p] <= 1'b1;
          pair_owner[p] <= claim_tag[1];
        end
        if (expire && oldest[0] == 1'(p))
          pair_aborted[p] <= 1'b1;
      end
    end
  end

  // STRIPE TIMER
  // Only the oldest stripe whose fill has not ended is timed. It holds
  // while its own pair is still held by the other tag of the pair.
  logic oldest_pair;
  logic oldest_own;
  logic oldest_live;
  logic oldest_blocked;
  logic advance;

  assign oldest_pair = oldest[0];
  assign oldest_own = pair_owner[oldest_pair] == oldest[1];
  assign oldest_live = tag_valid[oldest] & ~tag_ended[oldest] & ~(oldest_own & pair_filling[oldest_pair] & pair_aborted[oldest_pair]);
  assign oldest_blocked = ~oldest_own & ~(~pair_filling[oldest_pair] & pair_free[oldest_pair]);
  assign advance = tag_valid[oldest] & tag_ended[oldest];
  assign expire = oldest_live & ~timer_hold & ~oldest_blocked & ~oldest_beat
                  & (cfg_stripe_timeout != 24'd0) & (stripe_timer >= cfg_stripe_timeout);

  // An expired stripe that never had a beat claims its pair here, so it
  // still ends with a record.
  assign expiry_claim = expire & ~pair_filling[oldest_pair];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 2'd0;
      stripe_timer <= 24'd0;
      oldest_beat <= 1'b0;
      timer_hold <= 1'b0;
    end else begin
      if (advance)
        oldest <= oldest + 2'd1;

      if (!oldest_live || advance)
        stripe_timer <= 24'd0;
      else if (oldest_beat)
        stripe_timer <= 24'd1;
      else if (!timer_hold && !oldest_blocked && !(&stripe_timer))
        stripe_timer <= stripe_timer + 24'd1;

      oldest_beat <= (pop[0] & live[0] & (head_tag[0] == oldest)) | (pop[1] & live[1] & (head_tag[1] == oldest));
      timer_hold <= (live[0] & look_held[0]) | (live[1] & look_held[1]);
    end
  end

  // TAG STATE AND FLAGS
  for (genvar t = 0; t < 4; t++) begin : g_tag
    logic       allocated;
    logic [4:0] flag_set;
    logic [4:0] flags;
    logic       timed_out;
    logic       ended_now;

    assign allocated = alloc_valid & (alloc_tag == 2'(t));

    always_comb begin
      timed_out = expire & (oldest == 2'(t));
      for (int k = 0; k < DEPTH; k++)
        timed_out = timed_out | (close[k] & (entry_tag[k] == 2'(t)));
    end

    assign flag_set[0] = (drop_member[0] & (head_tag[0] == 2'(t))) | (drop_member[1] & (head_tag[1] == 2'(t)));
    assign flag_set[1] = (drop_late[0] & (head_tag[0] == 2'(t))) | (drop_late[1] & (head_tag[1] == 2'(t)));
    assign flag_set[2] = (drop_duplicate[0] & (head_tag[0] == 2'(t))) | (drop_duplicate[1] & (head_tag[1] == 2'(t)));
    assign flag_set[3] = (drop_order[0] & (head_tag[0] == 2'(t))) | (drop_order[1] & (head_tag[1] == 2'(t)));
    assign flag_set[4] = timed_out;

    assign ended_now = marker_pick[t % 2] & (pair_owner[t % 2] == 1'(t / 2));

    always_ff @(posedge clk) begin
      if (!rst_n || allocated) begin
        flags <= 5'd0;
        tag_ended[t] <= 1'b0;
      end else begin
        flags <= flags | flag_set;
        tag_ended[t] <= tag_ended[t] | ended_now;
      end
    end

    assign tag_flags[5*t +: 5] = flags;
  end

endmodule
