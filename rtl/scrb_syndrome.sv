// Syndrome buffers: buffer pair states and the four SRAM wrappers.
module scrb_syndrome (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // drained entries from the accumulator
  input  logic         in_valid,
  input  logic [255:0] in_data,        // {S_Q, S_P}
  input  logic         in_write,
  input  logic         in_last,        // FILLING -> FULL after this slot
  input  logic         in_pair,
  input  logic [7:0]   in_beat,

  // fill claims from the window
  input  logic         claim_valid,
  input  logic         claim_pair,
  input  logic [1:0]   claim_tag,

  // pair state: FREE, FILLING, FULL, BUSY (localizing or sending)
  output logic [1:0]   pair_free,
  output logic [1:0]   pair_full,
  output logic [3:0]   pair_owner,     // tag of pair p at [2p+1:2p]

  // localizer
  input  logic         loc_take,       // FULL -> BUSY
  input  logic         loc_take_pair,
  input  logic         loc_rd_valid,
  input  logic         loc_rd_pair,
  input  logic [7:0]   loc_rd_addr,
  output logic [127:0] loc_rd_data_p,  // three edges after the request
  output logic [127:0] loc_rd_data_q,

  // egress
  input  logic         eg_rd_valid,
  input  logic         eg_rd_pair,
  input  logic         eg_rd_q,        // 1: read the S_Q macro, 0: S_P
  input  logic [7:0]   eg_rd_addr,
  output logic [127:0] eg_rd_data,     // three edges after the request
  input  logic         eg_done,        // BUSY -> FREE
  input  logic         eg_done_pair
);

  // PAIR STATE
  // One flop per state, so the window and the localizer see pair_free and
  // pair_full straight from flops.
  logic [1:0] pair_filling;
  logic [1:0] pair_busy;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic claim_hit;
    logic last_hit;
    logic take_hit;
    logic done_hit;

    assign claim_hit = claim_valid & (claim_pair == 1'(p));
    assign last_hit = in_valid & in_last & (in_pair == 1'(p));
    assign take_hit = loc_take & (loc_take_pair == 1'(p));
    assign done_hit = eg_done & (eg_done_pair == 1'(p));

    // Owners start at the other tag of each pair (2 and 3), so that the first
    // beat of tags 0 and 1 claims a FREE pair instead of looking late.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_free[p] <= 1'b1;
        pair_filling[p] <= 1'b0;
        pair_full[p] <= 1'b0;
        pair_busy[p] <= 1'b0;
        pair_owner[2*p +: 2] <= 2'(p + 2);
      end else begin
        pair_free[p] <= (pair_free[p] & ~claim_hit) | (pair_busy[p] & done_hit);
        pair_filling[p] <= (pair_filling[p] & ~last_hit) | (pair_free[p] & claim_hit);
        pair_full[p] <= (pair_full[p] & ~take_hit) | (pair_filling[p] & last_hit);
        pair_busy[p] <= (pair_busy[p] & ~done_hit) | (pair_full[p] & take_hit);
        if (pair_free[p] & claim_hit) begin
          pair_owner[2*p +: 2] <= claim_tag;
        end
      end
    end
  end

  // MACRO REQUESTS
  logic [1:0] write_hit;
  logic [1:0] loc_hit;
  logic [1:0] eg_hit_p;
  logic [1:0] eg_hit_q;
  logic [1:0] req_valid_p;
  logic [1:0] req_valid_q;
  logic [7:0] req_addr_p [2];
  logic [7:0] req_addr_q [2];

  for (genvar p = 0; p < 2; p++) begin : g_request
    assign write_hit[p] = in_valid & in_write & (in_pair == 1'(p));
    assign loc_hit[p] = loc_rd_valid & (loc_rd_pair == 1'(p));
    assign eg_hit_p[p] = eg_rd_valid & (eg_rd_pair == 1'(p)) & ~eg_rd_q;
    assign eg_hit_q[p] = eg_rd_valid & (eg_rd_pair == 1'(p)) & eg_rd_q;

    assign req_valid_p[p] = write_hit[p] | loc_hit[p] | eg_hit_p[p];
    assign req_valid_q[p] = write_hit[p] | loc_hit[p] | eg_hit_q[p];

    // At most one source drives a macro in a cycle, so an AND-OR mux is enough.
    assign req_addr_p[p] = ({8{write_hit[p]}} & in_beat) | ({8{loc_hit[p]}} & loc_rd_addr) | ({8{eg_hit_p[p]}} & eg_rd_addr);
    assign req_addr_q[p] = ({8{write_hit[p]}} & in_beat) | ({8{loc_hit[p]}} & loc_rd_addr) | ({8{eg_hit_q[p]}} & eg_rd_addr);
  end

  // BUFFER MACROS
  logic [127:0] buf0_p_data;
  logic [127:0] buf0_q_data;
  logic [127:0] buf1_p_data;
  logic [127:0] buf1_q_data;

  scrb_sram u_buf0_p (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (req_valid_p[0]),
    .req_write (write_hit[0]),
    .req_addr  (req_addr_p[0]),
    .req_wdata (in_data[127:0]),
    .rd_data   (buf0_p_data)
  );

  scrb_sram u_buf0_q (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (req_valid_q[0]),
    .req_write (write_hit[0]),
    .req_addr  (req_addr_q[0]),
    .req_wdata (in_data[255:128]),
    .rd_data   (buf0_q_data)
  );

  scrb_sram u_buf1_p (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (req_valid_p[1]),
    .req_write (write_hit[1]),
    .req_addr  (req_addr_p[1]),
    .req_wdata (in_data[127:0]),
    .rd_data   (buf1_p_data)
  );

  scrb_sram u_buf1_q (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (req_valid_q[1]),
    .req_write (write_hit[1]),
    .req_addr  (req_addr_q[1]),
    .req_wdata (in_data[255:128]),
    .rd_data   (buf1_q_data)
  );

  // READ DATA SELECT
  // Each select register loads at the third edge after a read request of its
  // port, together with the wrappers' output registers.
  logic [1:0] loc_read_delay;
  logic [1:0] loc_pair_delay;
  logic       loc_select;
  logic [1:0] eg_read_delay;
  logic [3:0] eg_macro_delay;          // {pair, q} for two cycles
  logic [1:0] eg_select;               // {pair, q}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loc_read_delay <= 2'b00;
      eg_read_delay <= 2'b00;
    end else begin
      loc_read_delay <= {loc_read_delay[0], loc_rd_valid};
      eg_read_delay <= {eg_read_delay[0], eg_rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    loc_pair_delay <= {loc_pair_delay[0], loc_rd_pair};
    eg_macro_delay <= {eg_macro_delay[1:0], eg_rd_pair, eg_rd_q};
    if (loc_read_delay[1]) begin
      loc_select <= loc_pair_delay[1];
    end
    if (eg_read_delay[1]) begin
      eg_select <= eg_macro_delay[3:2];
    end
  end

  assign loc_rd_data_p = loc_select ? buf1_p_data : buf0_p_data;
  assign loc_rd_data_q = loc_select ? buf1_q_data : buf0_q_data;

  always_comb begin
    case (eg_select)
      2'b00:   eg_rd_data = buf0_p_data;
      2'b01:   eg_rd_data = buf0_q_data;
      2'b10:   eg_rd_data = buf1_p_data;
      default: eg_rd_data = buf1_q_data;
    endcase
  end

  // REQUEST CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!claim_valid || pair_free[claim_pair]);
      assert (!(in_valid && in_last) || pair_filling[in_pair]);
      assert (!(in_valid && in_write) || pair_filling[in_pair]);
      assert (!loc_take || pair_full[loc_take_pair]);
      assert (!eg_done || pair_busy[eg_done_pair]);
      assert (!loc_rd_valid || pair_busy[loc_rd_pair]);
      assert (!eg_rd_valid || pair_busy[eg_rd_pair]);
      assert (!(in_valid && in_write && loc_rd_valid && in_pair == loc_rd_pair));
      assert (!(in_valid && in_write && eg_rd_valid && in_pair == eg_rd_pair));
      assert (!(loc_rd_valid && eg_rd_valid && loc_rd_pair == eg_rd_pair));
    end
  end

endmodule
