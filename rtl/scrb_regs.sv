// Core side of the register ring: configuration copy, counters and status.
module scrb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         x_req,          // from ring_clk, held until x_ack
  input  logic [1:0]   x_op,           // 0 configuration write, 1 core read, 2 push
  input  logic [7:0]   x_addr,
  input  logic [35:0]  x_wdata,        // {N-1, value}
  output logic         x_ack,
  output logic [31:0]  x_rdata,
  output logic         x_err,
  output logic         cfg_enable,
  output logic [15:0]  cfg_entry_timeout,
  output logic [23:0]  cfg_stripe_timeout,
  output logic [3:0]   cfg_retry_limit,
  output logic         push_valid,
  output logic [31:0]  push_stripe,
  output logic [3:0]   push_members,
  input  logic         push_accept,
  input  logic [3:0]   desc_level,
  input  logic [2:0]   requeue_level,
  input  logic [3:0]   entry_valid,
  input  logic         commit_valid,
  input  logic [2:0]   commit_verdict,
  input  logic [1:0]   notify_hit,
  input  logic [1:0]   foreign_beat
);

  localparam logic [1:0] OP_CONFIG = 2'd0;
  localparam logic [1:0] OP_READ   = 2'd1;
  localparam logic [1:0] OP_PUSH   = 2'd2;

  localparam logic [7:0] ADDR_CONTROL        = 8'h01;
  localparam logic [7:0] ADDR_ENTRY_TIMEOUT  = 8'h02;
  localparam logic [7:0] ADDR_STRIPE_TIMEOUT = 8'h03;
  localparam logic [7:0] ADDR_RETRY_LIMIT    = 8'h04;
  localparam logic [7:0] ADDR_STATUS         = 8'h07;
  localparam logic [7:0] ADDR_STRIPES        = 8'h10;
  localparam logic [7:0] ADDR_FOREIGN_BEATS  = 8'h1A;

  localparam int COUNTERS = 11;        // STRIPES, eight verdicts, NOTIFY_HITS, FOREIGN_BEATS

  // REQUEST CAPTURE
  logic        request_seen;
  logic        take;
  logic        captured;
  logic [1:0]  op;
  logic [7:0]  addr;
  logic [35:0] wdata;

  scrb_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (x_req),
    .q     (request_seen)
  );

  assign take = request_seen && !x_ack && !captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
      op <= OP_CONFIG;
      addr <= 8'd0;
      wdata <= 36'd0;
    end else begin
      captured <= take;
      if (take) begin
        op <= x_op;
        addr <= x_addr;
        wdata <= x_wdata;
      end
    end
  end

  // COUNTERS
  logic [31:0] counter [COUNTERS];
  logic [1:0]  increment [COUNTERS];

  always_comb begin
    increment[0] = {1'b0, commit_valid};
    for (int verdict = 0; verdict < 8; verdict++) begin
      increment[verdict + 1] = {1'b0, commit_valid && (commit_verdict == verdict[2:0])};
    end
    increment[9] = {1'b0, notify_hit[0]} + {1'b0, notify_hit[1]};
    increment[10] = {1'b0, foreign_beat[0]} + {1'b0, foreign_beat[1]};
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= 32'd0;
      end else begin
        counter[index] <= counter[index] + {30'd0, increment[index]};
      end
    end
  end

  // READ VALUE
  logic [31:0] status;
  logic [31:0] read_value;
  logic        read_known;

  assign status = {21'd0, requeue_level, entry_valid, desc_level};

  always_comb begin
    read_value = 32'd0;
    read_known = 1'b0;
    if (addr == ADDR_STATUS) begin
      read_value = status;
      read_known = 1'b1;
    end else if ((addr >= ADDR_STRIPES) && (addr <= ADDR_FOREIGN_BEATS)) begin
      read_value = counter[addr[3:0]];
      read_known = 1'b1;
    end
  end

  // PUSH
  logic push_members_legal;

  assign push_members_legal = wdata[35:32] >= 4'd3;
  assign push_valid = captured && (op == OP_PUSH) && push_members_legal;
  assign push_stripe = wdata[31:0];
  assign push_members = wdata[35:32];

  // ERRORS
  logic config_known;
  logic error;

  assign config_known = (addr >= ADDR_CONTROL) && (addr <= ADDR_RETRY_LIMIT);

  always_comb begin
    case (op)
      OP_CONFIG: error = !config_known;
      OP_READ:   error = !read_known;
      OP_PUSH:   error = !(push_members_legal && push_accept);
      default:   error = 1'b1;
    endcase
  end

  // ACKNOWLEDGE
  // The reply has no reset: the ring node reads it only under x_ack, and it
  // may take it up to two ring_clk edges after a core reset has cleared
  // x_ack, so it holds from x_ack's rise until the next request is captured.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_ack <= 1'b0;
    end else if (captured) begin
      x_ack <= 1'b1;
    end else if (!request_seen) begin
      x_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (captured) begin
      x_rdata <= (op == OP_READ) ? read_value : 32'd0;
      x_err <= error;
    end
  end

  // CONFIGURATION COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_entry_timeout <= 16'h1000;
      cfg_stripe_timeout <= 24'h01_0000;
      cfg_retry_limit <= 4'h3;
    end else if (captured && (op == OP_CONFIG)) begin
      case (addr)
        ADDR_CONTROL:        cfg_enable <= wdata[0];
        ADDR_ENTRY_TIMEOUT:  cfg_entry_timeout <= wdata[15:0];
        ADDR_STRIPE_TIMEOUT: cfg_stripe_timeout <= wdata[23:0];
        ADDR_RETRY_LIMIT:    cfg_retry_limit <= wdata[3:0];
        default:             ;
      endcase
    end
  end

endmodule
