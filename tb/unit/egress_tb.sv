`timescale 1ns/1ps

module egress_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         res_valid = 1'b0;
  logic         res_ready;
  logic [1:0]   res_tag = '0;
  logic         res_pair = 1'b0;
  logic [2:0]   res_verdict = '0;
  logic [3:0]   res_z = '0;
  logic [12:0]  res_bad_bytes = '0;
  logic [127:0] entry_stripe = '0;
  logic [15:0]  entry_members = '0;
  logic [15:0]  entry_retry = '0;
  logic [3:0]   entry_stale_view = '0;
  logic [19:0]  tag_flags = '0;
  logic [3:0]   cfg_retry_limit = 4'd3;
  logic         commit_valid;
  logic [1:0]   commit_tag;
  logic [2:0]   commit_verdict;
  logic         rd_valid;
  logic         rd_pair;
  logic         rd_q;
  logic [7:0]   rd_addr;
  logic [127:0] rd_data;
  logic         done;
  logic         done_pair;
  logic         eg_tvalid;
  logic         eg_tready = 1'b0;
  logic [127:0] eg_tdata;
  logic [0:0]   eg_tuser;
  logic         eg_tlast;

  always #0.5 clk = ~clk;

  scrb_egress dut (
    .clk              (clk),
    .rst_pin_n        (rst_n),
    .rst_n            (rst_n),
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
    .rd_valid         (rd_valid),
    .rd_pair          (rd_pair),
    .rd_q             (rd_q),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .done             (done),
    .done_pair        (done_pair),
    .eg_tvalid        (eg_tvalid),
    .eg_tready        (eg_tready),
    .eg_tdata         (eg_tdata),
    .eg_tuser         (eg_tuser),
    .eg_tlast         (eg_tlast)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // BUFFER MODEL
  logic [127:0] mem [2][2][256];       // pair, macro (1 for S_Q), word
  logic [1:0]   pair_busy = 2'b00;
  logic [1:0]   read_delay = 2'b00;
  logic [7:0]   addr_delay [2];
  logic [1:0]   macro_delay [2];

  always @(posedge clk) begin
    read_delay <= {read_delay[0], rd_valid};
    addr_delay[0] <= rd_addr;
    addr_delay[1] <= addr_delay[0];
    macro_delay[0] <= {rd_pair, rd_q};
    macro_delay[1] <= macro_delay[0];
    if (read_delay[1]) begin
      rd_data <= mem[macro_delay[1][1]][macro_delay[1][0]][addr_delay[1]];
    end
  end

  // EXPECTED STREAM
  // The stream is written at the commit from the inputs of that cycle alone.
  // The tag's lock entry is scrambled right after, as a release would allow.
  typedef struct {
    logic [127:0] data;
    logic         user;
    logic         last;
  } beat_t;

  beat_t      stream [$];
  logic       strip_expected;
  logic       strip_pair;
  logic       strip_q;
  int         strip_reads = 0;
  int         verdict_seen [8];
  logic [2:0] final_verdict;
  logic [3:0] retry;
  logic [4:0] flags;
  logic [3:0] z_field;
  logic [1:0] commit_count = 2'd0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (commit_valid != (res_valid && res_ready)) begin
        fail("commit_valid is not the result transfer");
      end
      if (commit_valid) begin
        if (eg_tvalid || stream.size() != 0) begin
          fail("commit while the previous stripe is still being sent");
        end
        if (commit_tag != res_tag || commit_tag != commit_count) begin
          fail("commit tag out of order");
        end
        commit_count <= commit_count + 2'd1;
        retry = entry_retry[4*res_tag +: 4];
        flags = tag_flags[5*res_tag +: 5];
        if (entry_stale_view[res_tag]) begin
          final_verdict = (retry < cfg_retry_limit) ? 3'd5 : 3'd6;
        end else if (flags != 0) begin
          final_verdict = 3'd7;
        end else begin
          final_verdict = res_verdict;
        end
        if (commit_verdict != final_verdict) begin
          fail($sformatf("commit verdict %0d, expected %0d", commit_verdict, final_verdict));
        end
        verdict_seen[final_verdict]++;
        strip_expected = final_verdict inside {3'd1, 3'd2, 3'd3};
        strip_pair = res_pair;
        strip_q = final_verdict == 3'd2;
        z_field = (final_verdict == 3'd3) ? res_z : 4'd0;
        stream.push_back('{
          data: {51'd0, res_bad_bytes, 3'd0, flags, 5'd0, strip_expected, res_tag, retry, z_field,
                 1'b0, final_verdict, entry_members[4*res_tag +: 4], entry_stripe[32*res_tag +: 32]},
          user: 1'b1,
          last: !strip_expected});
        if (strip_expected) begin
          for (int b = 0; b < 256; b++) begin
            stream.push_back('{data: mem[res_pair][strip_q][b], user: 1'b0, last: b == 255});
          end
        end
        strip_reads <= 0;
        entry_stripe[32*res_tag +: 32] <= $urandom;
        entry_members[4*res_tag +: 4] <= 4'($urandom);
        entry_retry[4*res_tag +: 4] <= 4'($urandom);
        tag_flags[5*res_tag +: 5] <= 5'($urandom);
      end
      if (rd_valid) begin
        if (!strip_expected || rd_pair != strip_pair || rd_q != strip_q || rd_addr != 8'(strip_reads) || strip_reads > 255) begin
          fail($sformatf("strip read pair %0d q %0d address %0d, read %0d", rd_pair, rd_q, rd_addr, strip_reads));
        end
        strip_reads <= strip_reads + 1;
      end
    end
  end

  // OUTPUT CHECKS
  logic   stalled = 1'b0;
  beat_t  stalled_beat;
  beat_t  front;
  logic   last_accepted = 1'b0;
  logic   last_pair;
  logic   record_due = 1'b0;
  int     beats = 0;
  int     first_beat_cycle;
  int     ready_low_in_strip;
  int     full_rate_strips = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (record_due && !(eg_tvalid && eg_tuser[0])) begin
        fail("eg_tvalid did not rise with the record at the commit edge");
      end
      record_due <= commit_valid;
      if (stalled && (!eg_tvalid || eg_tdata != stalled_beat.data || eg_tuser[0] != stalled_beat.user || eg_tlast != stalled_beat.last)) begin
        fail("output changed while stalled");
      end
      stalled <= eg_tvalid && !eg_tready;
      stalled_beat <= '{data: eg_tdata, user: eg_tuser[0], last: eg_tlast};
      if (done != last_accepted || (done && done_pair != last_pair)) begin
        fail("done is not the cycle after the last beat");
      end
      last_accepted <= eg_tvalid && eg_tready && eg_tlast;
      last_pair <= strip_pair;
      if (done) begin
        pair_busy[done_pair] <= 1'b0;
      end
      if (eg_tvalid && eg_tready) begin
        if (stream.size() == 0) begin
          fail("beat with nothing expected");
        end else begin
          front = stream.pop_front();
          if (eg_tdata != front.data || eg_tuser[0] != front.user || eg_tlast != front.last) begin
            fail($sformatf("beat %0d: %h user %b last %b, expected %h user %b last %b",
                           beats, eg_tdata, eg_tuser, eg_tlast, front.data, front.user, front.last));
          end
        end
        beats <= beats + 1;
        if (!eg_tuser[0] && stream.size() == 255) begin
          first_beat_cycle = cycle;
          ready_low_in_strip = 0;
        end
        if (!eg_tuser[0] && eg_tlast && ready_low_in_strip == 0) begin
          if (cycle - first_beat_cycle != 255) begin
            fail($sformatf("strip took %0d cycles with eg_tready high", cycle - first_beat_cycle + 1));
          end
          full_rate_strips++;
        end
      end
      if (!eg_tready) begin
        ready_low_in_strip++;
      end
    end
  end

  // SINK
  int ready_percent = 100;
  int ready_percent_plan [4] = '{100, 60, 90, 10};

  always @(posedge clk) begin
    eg_tready <= $urandom_range(99) < ready_percent;
  end

  // RESULT SOURCE
  task automatic offer(input int index, input int flag_percent);
    logic [1:0] tag;
    logic       pair;
    tag = 2'(index);
    pair = tag[0];
    while (pair_busy[pair]) begin
      @(posedge clk);
    end
    for (int b = 0; b < 256; b++) begin
      mem[pair][0][b] = {$urandom, $urandom, $urandom, $urandom};
      mem[pair][1][b] = {$urandom, $urandom, $urandom, $urandom};
    end
    pair_busy[pair] <= 1'b1;
    entry_stripe[32*tag +: 32] <= $urandom;
    entry_members[4*tag +: 4] <= 4'($urandom_range(15, 3));
    entry_retry[4*tag +: 4] <= 4'($urandom_range(5));
    tag_flags[5*tag +: 5] <= ($urandom_range(99) < flag_percent) ? 5'(1 << $urandom_range(4)) : 5'd0;
    repeat ($urandom_range(4)) @(posedge clk);
    res_valid <= 1'b1;
    res_tag <= tag;
    res_pair <= pair;
    res_verdict <= 3'($urandom_range(4));
    res_z <= 4'($urandom);
    res_bad_bytes <= 13'($urandom_range(4096));
    @(posedge clk);
    while (!res_ready) begin
      @(posedge clk);
    end
    res_valid <= 1'b0;
    res_verdict <= 3'($urandom);
    res_z <= 4'($urandom);
  endtask

  // The stale view of every tag changes at random, so the verdict shows the
  // cycle in which it was sampled.
  int stale_percent = 20;

  always @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      entry_stale_view[t] <= $urandom_range(99) < stale_percent;
    end
  end

  int unsigned watchdog = 0;

  always @(posedge clk) begin
    watchdog <= watchdog + 1;
    if (watchdog > 500000) begin
      $display("EGRESS TB FAIL: watchdog");
      $fatal(1);
    end
  end

  int stripes = 0;

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // full rate, then random backpressure, then a mostly stalled sink
    foreach (ready_percent_plan[phase]) begin
      ready_percent = ready_percent_plan[phase];
      for (int i = 0; i < 24; i++) begin
        offer(stripes, 15);
        stripes++;
      end
    end
    while (stream.size() != 0 || eg_tvalid) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);

    for (int v = 0; v < 8; v++) begin
      if (verdict_seen[v] == 0) begin
        fail($sformatf("final verdict %0d never produced", v));
      end
    end
    if (full_rate_strips < 3) begin
      fail("too few strips at full rate");
    end
    $display("final verdicts 0..7: %0d %0d %0d %0d %0d %0d %0d %0d, %0d strips at full rate", verdict_seen[0],
             verdict_seen[1], verdict_seen[2], verdict_seen[3], verdict_seen[4], verdict_seen[5], verdict_seen[6],
             verdict_seen[7], full_rate_strips);
    if (errors == 0) begin
      $display("EGRESS TB PASS: %0d stripes, %0d beats", stripes, beats);
    end else begin
      $display("EGRESS TB FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
