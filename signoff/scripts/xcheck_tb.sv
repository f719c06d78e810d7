// Four-state check of the control outputs after both resets.
`timescale 1ns/1ps
module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 500;

  // CLOCKS
  // The ring clock starts at an odd phase so that no edge meets a core edge.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.37;
    forever #5 ring_clk = ~ring_clk;
  end

  // INPUTS
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in0_tvalid = 1'b0;
  logic [127:0] in0_tdata = '0;
  logic [13:0]  in0_tuser = '0;
  logic         in1_tvalid = 1'b0;
  logic [127:0] in1_tdata = '0;
  logic [13:0]  in1_tuser = '0;
  logic         fr_ready = 1'b1;
  logic         eg_tready = 1'b1;
  logic         wn0_valid = 1'b0;
  logic [31:0]  wn0_stripe = '0;
  logic         wn1_valid = 1'b0;
  logic [31:0]  wn1_stripe = '0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;

  // OUTPUTS
  wire          in0_tready;
  wire          in1_tready;
  wire          fr_valid;
  wire [31:0]   fr_stripe;
  wire [3:0]    fr_members;
  wire [1:0]    fr_tag;
  wire          eg_tvalid;
  wire [127:0]  eg_tdata;
  wire [0:0]    eg_tuser;
  wire          eg_tlast;
  wire          wn0_ready;
  wire          wn0_ack;
  wire          wn0_hit;
  wire          wn1_ready;
  wire          wn1_ack;
  wire          wn1_hit;
  wire          ring_in_ready;
  wire          ring_out_valid;
  wire [31:0]   ring_out_data;
  wire [39:0]   scan_out;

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
    .wn0_valid      (wn0_valid),
    .wn0_ready      (wn0_ready),
    .wn0_stripe     (wn0_stripe),
    .wn0_ack        (wn0_ack),
    .wn0_hit        (wn0_hit),
    .wn1_valid      (wn1_valid),
    .wn1_ready      (wn1_ready),
    .wn1_stripe     (wn1_stripe),
    .wn1_ack        (wn1_ack),
    .wn1_hit        (wn1_hit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESETS
  // Each reset is sampled low at exactly its minimum number of rising edges
  // and released between edges.
  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_done = 1'b1;
    $display("XCHECK core reset released at %0.2f ns", $realtime);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_done = 1'b1;
    $display("XCHECK ring reset released at %0.2f ns", $realtime);
  end

  // CONTROL OUTPUTS
  // Sampled in the middle of every core cycle, from the first core edge after
  // both resets are released.
  localparam int PORTS = 15;
  string names [PORTS] = '{"in0_tready", "in1_tready", "fr_valid", "eg_tvalid", "eg_tuser", "eg_tlast",
                           "wn0_ready", "wn1_ready", "wn0_ack", "wn1_ack", "wn0_hit", "wn1_hit",
                           "ring_in_ready", "ring_out_valid", "scan_out"};
  bit reported [PORTS];

  function automatic logic [39:0] value(int index);
    case (index)
      0: return 40'(in0_tready);
      1: return 40'(in1_tready);
      2: return 40'(fr_valid);
      3: return 40'(eg_tvalid);
      4: return 40'(eg_tuser);
      5: return 40'(eg_tlast);
      6: return 40'(wn0_ready);
      7: return 40'(wn1_ready);
      8: return 40'(wn0_ack);
      9: return 40'(wn1_ack);
      10: return 40'(wn0_hit);
      11: return 40'(wn1_hit);
      12: return 40'(ring_in_ready);
      13: return 40'(ring_out_valid);
      default: return scan_out;
    endcase
  endfunction

  logic [39:0] sample;

  initial begin
    wait (core_done && ring_done);
    @(posedge core_clk);
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < PORTS; index++) begin
        sample = value(index);
        if ($isunknown(sample) && !reported[index]) begin
          if (index < PORTS - 1) begin
            $display("XCHECK unknown %s = %b in cycle %0d after the resets", names[index], sample[0], cycle);
          end else begin
            $display("XCHECK unknown %s = %b in cycle %0d after the resets", names[index], sample, cycle);
          end
          reported[index] = 1'b1;
        end
      end
    end
    $display("XCHECK checked %0d ports for %0d cycles", PORTS, IDLE_CYCLES);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("XCHECK watchdog");
    $finish;
  end

endmodule
