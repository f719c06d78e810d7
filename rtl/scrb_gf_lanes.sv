// GF(2^8) lane group: scales one beat into its P and Q products.
module scrb_gf_lanes #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issue_valid,    // head beat accepted into entry issue_entry
  input  logic [127:0]     issue_data,
  input  logic [3:0]       issue_member,
  input  logic [DEPTH-1:0] issue_entry,    // one-hot
  output logic [DEPTH-1:0] product_hit,    // one-hot, two edges after issue
  output logic [255:0]     product         // {Q part, P part}, two edges after issue
);

  // GF(2^8) WITH POLYNOMIAL 0x11D
  function automatic logic [7:0] times_two(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  function automatic logic [7:0] times_power(input logic [7:0] value, input int exponent);
    logic [7:0] result;
    result = value;
    for (int step = 0; step < exponent; step++)
      result = times_two(result);
    return result;
  endfunction

  // STAGE E0
  logic             beat_valid;
  logic [127:0]     beat_data;
  logic [3:0]       beat_member;
  logic [DEPTH-1:0] beat_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= issue_valid;
  end

  // Data, member and entry load every cycle, so the late issue_valid drives
  // one flop instead of an enable tree. The hit register masks them.
  always_ff @(posedge clk) begin
    beat_data <= issue_data;
    beat_member <= issue_member;
    beat_entry <= issue_entry;
  end

  // MEMBER DECODE
  logic is_p;
  logic is_q;

  assign is_p = beat_member == 4'd14;
  assign is_q = beat_member == 4'd15;

  // MULTIPLIERS
  // 2^i is applied as four conditional steps by 2, 4, 16 and 256, one per
  // bit of the member code. Codes 14 and 15 are overridden below.
  logic [127:0] q_part;
  logic [127:0] p_part;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [7:0] data_byte;
    logic [7:0] scaled_1;
    logic [7:0] scaled_2;
    logic [7:0] scaled_4;
    logic [7:0] scaled_8;

    assign data_byte = beat_data[8*lane +: 8];
    assign scaled_1 = beat_member[0] ? times_power(data_byte, 1) : data_byte;
    assign scaled_2 = beat_member[1] ? times_power(scaled_1, 2) : scaled_1;
    assign scaled_4 = beat_member[2] ? times_power(scaled_2, 4) : scaled_2;
    assign scaled_8 = beat_member[3] ? times_power(scaled_4, 8) : scaled_4;

    // P/Q select
    always_comb begin
      if (is_q)
        q_part[8*lane +: 8] = data_byte;
      else if (is_p)
        q_part[8*lane +: 8] = 8'h00;
      else
        q_part[8*lane +: 8] = scaled_8;
    end
  end

  assign p_part = is_q ? 128'd0 : beat_data;

  // STAGE E1
  always_ff @(posedge clk) begin
    if (!rst_n)
      product_hit <= '0;
    else
      product_hit <= beat_valid ? beat_entry : '0;
  end

  always_ff @(posedge clk)
    product <= {q_part, p_part};

endmodule
