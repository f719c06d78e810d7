`timescale 1ns/1ps

module gf_lanes_tb #(
  parameter int DEPTH = 8
);

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             issue_valid = 1'b0;
  logic [127:0]     issue_data = '0;
  logic [3:0]       issue_member = 4'd0;
  logic [DEPTH-1:0] issue_entry = '0;
  logic [DEPTH-1:0] product_hit;
  logic [255:0]     product;

  always #0.5 clk = ~clk;

  scrb_gf_lanes #(.DEPTH(DEPTH)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_valid  (issue_valid),
    .issue_data   (issue_data),
    .issue_member (issue_member),
    .issue_entry  (issue_entry),
    .product_hit  (product_hit),
    .product      (product)
  );

  // SOFTWARE GF(2^8)
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] shifted;
    logic [7:0] result;
    result = 8'd0;
    shifted = {1'b0, a};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        result = result ^ shifted[7:0];
      shifted = shifted << 1;
      if (shifted[8])
        shifted = shifted ^ 9'h11d;
    end
    return result;
  endfunction

  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] result;
    result = 8'd1;
    for (int step = 0; step < exponent; step++)
      result = gf_multiply(result, 8'd2);
    return result;
  endfunction

  function automatic logic [255:0] expected_product(input logic [127:0] data, input logic [3:0] member);
    logic [127:0] p_part;
    logic [127:0] q_part;
    for (int lane = 0; lane < 16; lane++) begin
      if (member == 4'd15) begin
        p_part[8*lane +: 8] = 8'd0;
        q_part[8*lane +: 8] = data[8*lane +: 8];
      end else if (member == 4'd14) begin
        p_part[8*lane +: 8] = data[8*lane +: 8];
        q_part[8*lane +: 8] = 8'd0;
      end else begin
        p_part[8*lane +: 8] = data[8*lane +: 8];
        q_part[8*lane +: 8] = gf_multiply(data[8*lane +: 8], gf_power(member));
      end
    end
    return {q_part, p_part};
  endfunction

  // REFERENCE PIPELINE
  logic             stage_valid [2];
  logic [255:0]     stage_product [2];
  logic [DEPTH-1:0] stage_entry [2];
  int               errors = 0;
  int               checks = 0;

  initial begin
    stage_valid[0] = 1'b0;
    stage_valid[1] = 1'b0;
  end

  always @(posedge clk) begin
    stage_valid[0] <= rst_n && issue_valid;
    stage_product[0] <= expected_product(issue_data, issue_member);
    stage_entry[0] <= issue_entry;
    stage_valid[1] <= rst_n && stage_valid[0];
    stage_product[1] <= stage_product[0];
    stage_entry[1] <= stage_entry[0];
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (product_hit !== (stage_valid[1] ? stage_entry[1] : '0)) begin
        errors++;
        if (errors < 10)
          $display("ERROR %0t: product_hit %b expected %b", $time, product_hit, stage_valid[1] ? stage_entry[1] : '0);
      end
      if (stage_valid[1]) begin
        checks++;
        if (product !== stage_product[1]) begin
          errors++;
          if (errors < 10)
            $display("ERROR %0t: product %h expected %h", $time, product, stage_product[1]);
        end
      end
    end
  end

  // STIMULUS
  task automatic drive(input logic valid, input logic [127:0] data, input logic [3:0] member, input int entry);
    @(posedge clk);
    #0.1;
    issue_valid = valid;
    issue_data = data;
    issue_member = member;
    issue_entry = DEPTH'(1) << entry;
  endtask

  initial begin
    logic [127:0] data;

    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // every byte value for every member code
    for (int member = 0; member < 16; member++) begin
      for (int group = 0; group < 16; group++) begin
        for (int lane = 0; lane < 16; lane++)
          data[8*lane +: 8] = 8'(16 * group + lane);
        drive(1'b1, data, 4'(member), (member + group) % DEPTH);
      end
    end

    // random traffic with gaps
    for (int beat = 0; beat < 4000; beat++) begin
      for (int word = 0; word < 4; word++)
        data[32*word +: 32] = $urandom;
      drive(($urandom % 4) != 0, data, 4'($urandom), $urandom % DEPTH);
    end

    // reset in mid-traffic clears the hit register
    drive(1'b1, data, 4'd3, 1);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    issue_valid = 1'b0;
    repeat (2) @(posedge clk);
    #0.2;
    if (product_hit !== '0) begin
      errors++;
      $display("ERROR %0t: product_hit %b during reset", $time, product_hit);
    end
    rst_n = 1'b1;
    drive(1'b1, data, 4'd13, DEPTH - 1);
    drive(1'b0, data, 4'd0, 0);
    repeat (4) @(posedge clk);

    if (errors == 0 && checks >= 2000)
      $display("gf_lanes_tb DEPTH=%0d: PASS (%0d products checked)", DEPTH, checks);
    else
      $display("gf_lanes_tb DEPTH=%0d: FAIL (%0d errors, %0d products checked)", DEPTH, errors, checks);
    $finish;
  end

endmodule
