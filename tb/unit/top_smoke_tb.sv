`timescale 1ns/1ps
module top_smoke_tb;

  localparam int WATCHDOG_NS = 200_000;
  localparam logic [31:0] STRIPE = 32'h0000_1234;

  // The second stripe has one byte of data member 1 flipped.
  localparam int BAD_BEAT = 17;
  localparam int BAD_BYTE = 5;
  localparam logic [7:0] BAD_MASK = 8'h5A;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #5.15 ring_clk = ~ring_clk;

  // PORTS
  logic         in0_tvalid = 1'b0;
  logic         in0_tready;
  logic [127:0] in0_tdata = '0;
  logic [13:0]  in0_tuser = '0;
  logic         in1_tvalid = 1'b0;
  logic         in1_tready;
  logic [127:0] in1_tdata = '0;
  logic [13:0]  in1_tuser = '0;
  logic         fr_valid;
  logic         fr_ready = 1'b0;
  logic [31:0]  fr_stripe;
  logic [3:0]   fr_members;
  logic [1:0]   fr_tag;
  logic         eg_tvalid;
  logic         eg_tready = 1'b1;
  logic [127:0] eg_tdata;
  logic [0:0]   eg_tuser;
  logic         eg_tlast;
  logic         wn0_ready;
  logic         wn0_ack;
  logic         wn0_hit;
  logic         wn1_ready;
  logic         wn1_ack;
  logic         wn1_hit;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [31:0]  ring_out_data;
  logic [39:0]  scan_out;

  scrb dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in0_tvalid     (in0_tvalid),
    .in0_tready     (in0_tready),
    .in0_tdata      (in0_tdata),
    .in0_tuser      (in0_tuser),
    .in1_tvalid     (in1_tvalid),
    .in1_tready     (in1_tready),
    .in1_tdata      (in1_tdata),
    .in1_tuser      (in1_tuser),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_stripe      (fr_stripe),
    .fr_members     (fr_members),
    .fr_tag         (fr_tag),
    .eg_tvalid      (eg_tvalid),
    .eg_tready      (eg_tready),
    .eg_tdata       (eg_tdata),
    .eg_tuser       (eg_tuser),
    .eg_tlast       (eg_tlast),
    .wn0_valid      (1'b0),
    .wn0_ready      (wn0_ready),
    .wn0_stripe     (32'd0),
    .wn0_ack        (wn0_ack),
    .wn0_hit        (wn0_hit),
    .wn1_valid      (1'b0),
    .wn1_ready      (wn1_ready),
    .wn1_stripe     (32'd0),
    .wn1_ack        (wn1_ack),
    .wn1_hit        (wn1_hit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (40'd0),
    .scan_out       (scan_out)
  );

  // RESULT COUNT
  int passes = 0;
  int fails = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      fails++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // RING ACCESS
  logic [31:0] received [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid && ring_out_ready) begin
      received.push_back(ring_out_data);
    end
  end

  task automatic send_flit(input logic [31:0] flit);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = flit;
    while (!ring_in_ready) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] addr, input logic [31:0] value,
                             output logic [31:0] header, output logic [31:0] data);
    send_flit({1'b0, write, 6'd0, 8'd0, 8'd0, addr});
    send_flit(value);
    while (received.size() < 2) begin
      @(negedge ring_clk);
    end
    header = received.pop_front();
    data = received.pop_front();
  endtask

  // STRIPE DATA
  // Two data members and their parity, so the stripe is clean.
  function automatic logic [7:0] times_two(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [127:0] member_beat(input int member, input int beat, input bit corrupt);
    logic [127:0] d0;
    logic [127:0] d1;
    logic [127:0] result;
    for (int k = 0; k < 16; k++) begin
      d0[8*k +: 8] = 8'(beat * 7 + k * 13 + 1);
      d1[8*k +: 8] = 8'(beat * 11 + k * 5 + 77);
    end
    case (member)
      0:       result = d0;
      1:       begin
        result = d1;
        if (corrupt && (beat == BAD_BEAT)) begin
          result[8*BAD_BYTE +: 8] = result[8*BAD_BYTE +: 8] ^ BAD_MASK;
        end
      end
      14:      result = d0 ^ d1;
      default: begin
        for (int k = 0; k < 16; k++) begin
          result[8*k +: 8] = d0[8*k +: 8] ^ times_two(d1[8*k +: 8]);
        end
      end
    endcase
    return result;
  endfunction

  // Port 0 carries members 0 and P, port 1 members 1 and Q.
  task automatic feed_port(input int port, input logic [1:0] tag, input bit corrupt);
    int members [2];
    members[0] = (port == 0) ? 0 : 1;
    members[1] = (port == 0) ? 14 : 15;
    for (int beat = 0; beat < 256; beat++) begin
      for (int index = 0; index < 2; index++) begin
        @(negedge core_clk);
        if (port == 0) begin
          in0_tvalid = 1'b1;
          in0_tdata = member_beat(members[index], beat, corrupt);
          in0_tuser = {tag, 4'(members[index]), 8'(beat)};
          while (!in0_tready) begin
            @(negedge core_clk);
          end
        end else begin
          in1_tvalid = 1'b1;
          in1_tdata = member_beat(members[index], beat, corrupt);
          in1_tuser = {tag, 4'(members[index]), 8'(beat)};
          while (!in1_tready) begin
            @(negedge core_clk);
          end
        end
      end
    end
    @(negedge core_clk);
    if (port == 0) begin
      in0_tvalid = 1'b0;
    end else begin
      in1_tvalid = 1'b0;
    end
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passes, fails + 1);
    $fatal(1, "top_smoke_tb watchdog");
  end

  // SEQUENCE
  initial begin
    logic [31:0] header;
    logic [31:0] data;
    logic [1:0]  tag;
    logic [127:0] record;

    $timeformat(-9, 1, " ns", 0);
    repeat (10) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(negedge ring_clk);

    ring_access(1'b0, 8'h00, 32'd0, header, data);
    check((header == 32'h8000_0000) && (data == 32'h5343_5242), $sformatf("ID reply %08h %08h", header, data));
    ring_access(1'b1, 8'h05, STRIPE, header, data);
    check(header == 32'hC000_0005, $sformatf("DESC_STRIPE reply %08h", header));
    ring_access(1'b1, 8'h06, 32'd3, header, data);
    check(header == 32'hC000_0006, $sformatf("DESC_PUSH reply %08h", header));
    ring_access(1'b1, 8'h05, STRIPE + 1, header, data);
    ring_access(1'b1, 8'h06, 32'd3, header, data);
    check(header == 32'hC000_0006, $sformatf("second DESC_PUSH reply %08h", header));

    // Fetch request
    @(negedge core_clk);
    while (!fr_valid) begin
      @(negedge core_clk);
    end
    check((fr_stripe == STRIPE) && (fr_members == 4'd3), $sformatf("fetch request stripe %08h members %0d", fr_stripe, fr_members));
    tag = fr_tag;
    fr_ready = 1'b1;
    @(negedge core_clk);
    fr_ready = 1'b0;

    fork
      feed_port(0, tag, 1'b0);
      feed_port(1, tag, 1'b0);
    join

    // Status record
    while (!(eg_tvalid && eg_tready)) begin
      @(negedge core_clk);
    end
    record = eg_tdata;
    check(eg_tuser[0] == 1'b1, "record has eg_tuser set");
    check(eg_tlast == 1'b1, "clean record is the last beat");
    check(record[31:0] == STRIPE, $sformatf("record stripe %08h", record[31:0]));
    check(record[35:32] == 4'd3, $sformatf("record N-1 %0d", record[35:32]));
    check(record[39:36] == 4'd0, $sformatf("record verdict %0d", record[39:36]));
    check(record[49:48] == tag, $sformatf("record tag %0d", record[49:48]));
    check(record[76:64] == 13'd0, $sformatf("record bad bytes %0d", record[76:64]));
    $display("record %032h at %0t", record, $time);
    @(negedge core_clk);

    // Second stripe: data strip 1 with a correction strip of 256 beats
    while (!fr_valid) begin
      @(negedge core_clk);
    end
    check((fr_stripe == STRIPE + 1) && (fr_tag == tag + 2'd1), $sformatf("second fetch request stripe %08h tag %0d", fr_stripe, fr_tag));
    tag = fr_tag;
    fr_ready = 1'b1;
    @(negedge core_clk);
    fr_ready = 1'b0;

    fork
      feed_port(0, tag, 1'b1);
      feed_port(1, tag, 1'b1);
    join

    while (!(eg_tvalid && eg_tready)) begin
      @(negedge core_clk);
    end
    record = eg_tdata;
    $display("record %032h at %0t", record, $time);
    check((eg_tuser[0] == 1'b1) && (eg_tlast == 1'b0), "second record is followed by a strip");
    check(record[31:0] == STRIPE + 1, $sformatf("second record stripe %08h", record[31:0]));
    check(record[39:36] == 4'd3, $sformatf("second record verdict %0d", record[39:36]));
    check(record[43:40] == 4'd1, $sformatf("second record z %0d", record[43:40]));
    check(record[50] == 1'b1, "second record announces a strip");
    check(record[76:64] == 13'd1, $sformatf("second record bad bytes %0d", record[76:64]));
    for (int beat = 0; beat < 256; beat++) begin
      logic [127:0] expected;
      @(negedge core_clk);
      while (!(eg_tvalid && eg_tready)) begin
        @(negedge core_clk);
      end
      expected = '0;
      if (beat == BAD_BEAT) begin
        expected[8*BAD_BYTE +: 8] = BAD_MASK;
      end
      if ((eg_tdata != expected) || (eg_tuser[0] != 1'b0) || (eg_tlast != (beat == 255))) begin
        check(1'b0, $sformatf("correction beat %0d: %032h last %0d", beat, eg_tdata, eg_tlast));
      end
    end
    check(1'b1, "correction strip received");

    repeat (20) @(negedge ring_clk);
    ring_access(1'b0, 8'h10, 32'd0, header, data);
    check((header == 32'h8000_0010) && (data == 32'd2), $sformatf("STRIPES reply %08h %08h", header, data));
    ring_access(1'b0, 8'h11, 32'd0, header, data);
    check((header == 32'h8000_0011) && (data == 32'd1), $sformatf("CLEAN reply %08h %08h", header, data));
    ring_access(1'b0, 8'h14, 32'd0, header, data);
    check((header == 32'h8000_0014) && (data == 32'd1), $sformatf("DATA_BAD reply %08h %08h", header, data));

    $display("%0d passed, %0d failed", passes, fails);
    if (fails != 0) begin
      $fatal(1, "top_smoke_tb failed");
    end
    $finish;
  end

endmodule
