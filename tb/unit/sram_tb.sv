`timescale 1ns/1ps

module sram_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_write = 1'b0;
  logic [7:0]   req_addr = 8'd0;
  logic [127:0] req_wdata = '0;
  logic [127:0] rd_data;

  always #0.5 clk = ~clk;

  scrb_sram dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .rd_data   (rd_data)
  );

  // REFERENCE
  // The expected read word follows a read request by exactly three edges and
  // then holds, so it is compared in every cycle once the first read is back.
  logic [127:0] model [256];
  logic [127:0] expect_word;
  logic         expect_known = 1'b0;
  logic [1:0]   pending = 2'd0;
  logic [127:0] pending_word [2];
  int           errors = 0;
  int           reads = 0;

  always @(posedge clk) begin
    if (req_valid && !scan_en && rst_n) begin
      if (req_write) begin
        model[req_addr] <= req_wdata;
      end
    end
    pending <= {pending[0] && rst_n, req_valid && !req_write && !scan_en && rst_n};
    pending_word[0] <= model[req_addr];
    pending_word[1] <= pending_word[0];
    if (pending[1]) begin
      expect_word <= pending_word[1];
      expect_known <= 1'b1;
      reads <= reads + 1;
    end
  end

  always @(negedge clk) begin
    if (expect_known && rd_data !== expect_word) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR %0t: rd_data %h expected %h", $time, rd_data, expect_word);
      end
    end
  end

  // STIMULUS
  task automatic request(input logic write, input logic [7:0] addr, input logic [127:0] data);
    req_valid <= 1'b1;
    req_write <= write;
    req_addr <= addr;
    req_wdata <= data;
    @(posedge clk);
    req_valid <= 1'b0;
    req_write <= 1'b0;
    req_addr <= $urandom;
    req_wdata <= {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  logic [127:0] first_word;
  logic [127:0] second_word;
  logic [127:0] held_word;

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // one word written twice reads back the second value
    first_word = random_word();
    second_word = ~first_word;
    request(1'b1, 8'd5, first_word);
    request(1'b1, 8'd5, second_word);
    request(1'b0, 8'd5, '0);
    idle(2);
    @(negedge clk);
    if (rd_data !== second_word) begin
      errors++;
      $display("ERROR: word written twice reads %h, expected %h", rd_data, second_word);
    end

    // latency is exactly three edges and the word holds while idle
    for (int a = 0; a < 256; a++) begin
      request(1'b1, 8'(a), random_word());
    end
    request(1'b0, 8'd17, '0);
    @(negedge clk);
    if (rd_data === model[17]) begin
      errors++;
      $display("ERROR: read word arrived early");
    end
    idle(2);
    @(negedge clk);
    held_word = rd_data;
    idle(20);
    @(negedge clk);
    if (rd_data !== held_word || held_word !== model[17]) begin
      errors++;
      $display("ERROR: read word not held");
    end

    // scan shift keeps the macro disabled
    scan_en <= 1'b1;
    request(1'b1, 8'd17, random_word());
    request(1'b0, 8'd18, '0);
    idle(4);
    scan_en <= 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (rd_data !== held_word) begin
      errors++;
      $display("ERROR: read during scan shift changed the read word");
    end
    request(1'b0, 8'd17, '0);
    idle(3);
    @(negedge clk);
    if (rd_data !== held_word) begin
      errors++;
      $display("ERROR: write during scan shift reached the array");
    end

    // random traffic, back to back and with gaps
    for (int i = 0; i < 5000; i++) begin
      if ($urandom_range(3) == 0) begin
        idle($urandom_range(3));
      end
      request(1'($urandom_range(1)), 8'($urandom_range(255)), random_word());
    end
    idle(5);

    // a reset ends a read in flight and leaves the held word
    request(1'b1, 8'd40, ~rd_data);
    idle(3);
    @(negedge clk);
    held_word = rd_data;
    request(1'b0, 8'd40, '0);
    rst_n <= 1'b0;
    idle(6);
    @(negedge clk);
    if (rd_data !== held_word) begin
      errors++;
      $display("ERROR: read completed across a reset");
    end
    rst_n <= 1'b1;
    @(posedge clk);
    request(1'b0, 8'd40, '0);
    idle(3);
    @(negedge clk);
    if (rd_data !== model[40]) begin
      errors++;
      $display("ERROR: first read after reset");
    end

    if (errors == 0 && reads > 2000) begin
      $display("SRAM TB PASS: %0d reads checked", reads);
    end else begin
      $display("SRAM TB FAIL: %0d errors, %0d reads", errors, reads);
      $fatal(1);
    end
    $finish;
  end

endmodule
