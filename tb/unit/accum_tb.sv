`timescale 1ns/1ps

module accum_tb #(
  parameter int DEPTH = 8
);

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic [DEPTH-1:0] hit0 = '0;
  logic [255:0]     product0 = '0;
  logic [DEPTH-1:0] hit1 = '0;
  logic [255:0]     product1 = '0;
  logic             drain_valid = 1'b0;
  logic [DEPTH-1:0] drain_entry = '0;
  logic             drain_write = 1'b0;
  logic             drain_last = 1'b0;
  logic             drain_pair = 1'b0;
  logic [7:0]       drain_beat = 8'd0;
  logic             out_valid;
  logic [255:0]     out_data;
  logic             out_write;
  logic             out_last;
  logic             out_pair;
  logic [7:0]       out_beat;

  always #0.5 clk = ~clk;

  scrb_accum #(.DEPTH(DEPTH)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hit0        (hit0),
    .product0    (product0),
    .hit1        (hit1),
    .product1    (product1),
    .drain_valid (drain_valid),
    .drain_entry (drain_entry),
    .drain_write (drain_write),
    .drain_last  (drain_last),
    .drain_pair  (drain_pair),
    .drain_beat  (drain_beat),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_write   (out_write),
    .out_last    (out_last),
    .out_pair    (out_pair),
    .out_beat    (out_beat)
  );

  // REFERENCE
  // The model takes the drain slot at D+1. At D+2 it reads and clears the
  // entry, while both products of that edge still land on it.
  logic [255:0]     model [DEPTH];
  logic             request_valid = 1'b0;
  logic [DEPTH-1:0] request_entry = '0;
  logic [10:0]      request_fields = '0;
  logic             expect_valid = 1'b0;
  logic [255:0]     expect_data = '0;
  logic [10:0]      expect_fields = '0;
  int               errors = 0;
  int               checks = 0;

  initial begin
    for (int k = 0; k < DEPTH; k++)
      model[k] = '0;
  end

  always @(posedge clk) begin
    logic [255:0] selected;
    selected = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (request_valid && request_entry[k])
        selected = selected | model[k];
    end
    expect_valid <= rst_n && request_valid;
    expect_data <= selected;
    expect_fields <= request_fields;
    for (int k = 0; k < DEPTH; k++) begin
      model[k] <= ((!rst_n || (request_valid && request_entry[k])) ? 256'd0 : model[k])
                  ^ (hit0[k] ? product0 : 256'd0) ^ (hit1[k] ? product1 : 256'd0);
    end
    request_valid <= rst_n && drain_valid;
    request_entry <= drain_entry;
    request_fields <= {drain_write, drain_last, drain_pair, drain_beat};
  end

  always @(negedge clk) begin
    if (out_valid !== expect_valid) begin
      errors++;
      if (errors < 10)
        $display("ERROR %0t: out_valid %b expected %b", $time, out_valid, expect_valid);
    end else if (expect_valid) begin
      checks++;
      if (out_data !== expect_data || {out_write, out_last, out_pair, out_beat} !== expect_fields) begin
        errors++;
        if (errors < 10)
          $display("ERROR %0t: out %h %b%b%b %h expected %h %b", $time, out_data, out_write, out_last, out_pair, out_beat, expect_data, expect_fields);
      end
    end
  end

  // STIMULUS
  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++)
      word[32*part +: 32] = $urandom;
    return word;
  endfunction

  task automatic idle();
    hit0 = '0;
    hit1 = '0;
    drain_valid = 1'b0;
    drain_entry = '0;
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
    idle();
  endtask

  // drain one entry and return what the output register shows two edges later
  task automatic drain_and_read(input int entry, output logic [255:0] value);
    drain_valid = 1'b1;
    drain_entry = DEPTH'(1) << entry;
    drain_write = 1'b1;
    drain_last = 1'b0;
    drain_pair = 1'b0;
    drain_beat = 8'(entry);
    step();
    step();
    @(negedge clk);
    value = out_data;
    #0.6;
  endtask

  task automatic explicit_check(input string name, input logic [255:0] value, input logic [255:0] wanted);
    checks++;
    if (value !== wanted) begin
      errors++;
      $display("ERROR %0t: %s read %h expected %h", $time, name, value, wanted);
    end
  endtask

  initial begin
    logic [255:0] first;
    logic [255:0] second;
    logic [255:0] value;
    logic [255:0] sum;
    int           target;

    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    step();

    // both ports on one entry in one cycle, several times
    target = DEPTH - 1;
    sum = '0;
    for (int beat = 0; beat < 5; beat++) begin
      first = random_word();
      second = random_word();
      hit0 = DEPTH'(1) << target;
      hit1 = DEPTH'(1) << target;
      product0 = first;
      product1 = second;
      sum = sum ^ first ^ second;
      step();
    end
    drain_and_read(target, value);
    explicit_check("two ports on one entry", value, sum);

    // a product that lands in the clearing cycle stays in the entry
    target = 1;
    first = random_word();
    second = random_word();
    hit0 = DEPTH'(1) << target;
    product0 = first;
    step();
    drain_valid = 1'b1;
    drain_entry = DEPTH'(1) << target;
    drain_write = 1'b1;
    step();
    hit1 = DEPTH'(1) << target;
    product1 = second;
    step();
    @(negedge clk);
    explicit_check("read in the clearing cycle", out_data, first);
    #0.6;
    drain_and_read(target, value);
    explicit_check("product landing at the clear", value, second);

    // reset in mid-traffic clears every partial
    for (int k = 0; k < DEPTH; k++) begin
      hit0 = DEPTH'(1) << k;
      product0 = random_word();
      step();
    end
    hit0 = '1;
    product0 = random_word();
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    idle();
    repeat (2) step();
    rst_n = 1'b1;
    step();
    for (int k = 0; k < DEPTH; k++) begin
      drain_and_read(k, value);
      explicit_check("entry after reset", value, '0);
    end

    // random traffic, with scan_en pulses that open every gate
    for (int cycle = 0; cycle < 20000; cycle++) begin
      int choice;
      choice = $urandom % 8;
      hit0 = (choice < 5) ? DEPTH'(1) << ($urandom % DEPTH) : '0;
      hit1 = (choice > 2) ? DEPTH'(1) << ($urandom % DEPTH) : '0;
      product0 = random_word();
      product1 = random_word();
      drain_valid = ($urandom % 3) == 0;
      drain_entry = (($urandom % 8) == 0) ? '0 : DEPTH'(1) << ($urandom % DEPTH);
      drain_write = $urandom;
      drain_last = $urandom;
      drain_pair = $urandom;
      drain_beat = $urandom;
      scan_en = ($urandom % 50) == 0;
      @(posedge clk);
      #0.1;
    end
    idle();
    scan_en = 1'b0;
    repeat (4) step();

    if (errors == 0 && checks >= 5000)
      $display("accum_tb DEPTH=%0d: PASS (%0d reads checked)", DEPTH, checks);
    else
      $display("accum_tb DEPTH=%0d: FAIL (%0d errors, %0d reads checked)", DEPTH, errors, checks);
    $finish;
  end

endmodule
