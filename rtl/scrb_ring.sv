// Register ring node with the configuration registers.
module scrb_ring (
  input  logic         clk,
  input  logic         rst_pin_n,      // raw reset pin, for ring_in_ready and ring_out_valid
  input  logic         rst_n,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [31:0]  ring_out_data,
  input  logic         core_running,   // registered core reset from core_clk, high while the core runs
  output logic         x_req,
  output logic [1:0]   x_op,
  output logic [7:0]   x_addr,
  output logic [35:0]  x_wdata,
  input  logic         x_ack,          // from core_clk
  input  logic [31:0]  x_rdata,
  input  logic         x_err
);

  // REGISTER MAP
  localparam logic [31:0] BLOCK_ID = 32'h5343_5242;

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CONTROL        = 8'h01;
  localparam logic [7:0] ADDR_ENTRY_TIMEOUT  = 8'h02;
  localparam logic [7:0] ADDR_STRIPE_TIMEOUT = 8'h03;
  localparam logic [7:0] ADDR_RETRY_LIMIT    = 8'h04;
  localparam logic [7:0] ADDR_DESC_STRIPE    = 8'h05;
  localparam logic [7:0] ADDR_DESC_PUSH      = 8'h06;
  localparam logic [7:0] ADDR_STATUS         = 8'h07;
  localparam logic [7:0] ADDR_RING_STATUS    = 8'h08;
  localparam logic [7:0] ADDR_STRIPES        = 8'h10;
  localparam logic [7:0] ADDR_FOREIGN_BEATS  = 8'h1A;

  localparam logic [1:0] OP_CONFIG = 2'd0;
  localparam logic [1:0] OP_READ   = 2'd1;
  localparam logic [1:0] OP_PUSH   = 2'd2;

  typedef enum logic [2:0] {
    RECEIVE_HEADER,
    RECEIVE_DATA,
    SERVE,
    WAIT_CORE,
    SEND_HEADER,
    SEND_DATA
  } state_t;

  state_t      state;
  logic [31:0] header;
  logic [31:0] data;

  // CONFIGURATION REGISTERS
  logic        control_enable;
  logic [15:0] entry_timeout;
  logic [23:0] stripe_timeout;
  logic [3:0]  retry_limit;
  logic [31:0] desc_stripe;

  // CORE STATE AND ACKNOWLEDGE
  logic core_up;
  logic ack_seen;

  scrb_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (core_up)
  );

  scrb_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (x_ack),
    .q     (ack_seen)
  );

  // HEADER DECODE
  logic       is_reply;
  logic       is_write;
  logic [7:0] hop;
  logic [7:0] addr;
  logic       forward;

  assign is_reply = header[31];
  assign is_write = header[30];
  assign hop = header[23:16];
  assign addr = header[7:0];
  assign forward = is_reply || (hop != 8'd0);

  logic addr_config;
  logic addr_counter;
  logic local_read;
  logic local_write;
  logic core_read;
  logic push;
  logic config_write;
  logic uses_crossing;
  logic bad_access;

  assign addr_config = (addr >= ADDR_CONTROL) && (addr <= ADDR_RETRY_LIMIT);
  assign addr_counter = (addr >= ADDR_STRIPES) && (addr <= ADDR_FOREIGN_BEATS);
  assign local_read = !is_write && ((addr <= ADDR_DESC_STRIPE) || (addr == ADDR_RING_STATUS));
  assign local_write = is_write && (addr_config || (addr == ADDR_DESC_STRIPE));
  assign core_read = !is_write && ((addr == ADDR_STATUS) || addr_counter);
  assign push = is_write && (addr == ADDR_DESC_PUSH);
  assign config_write = is_write && addr_config;
  assign uses_crossing = core_read || push || config_write;
  assign bad_access = !(local_read || local_write || core_read || push);

  // LOCAL VALUES
  logic [31:0] local_value;
  logic [31:0] config_value;

  always_comb begin
    case (addr)
      ADDR_ID:             local_value = BLOCK_ID;
      ADDR_CONTROL:        local_value = {31'd0, control_enable};
      ADDR_ENTRY_TIMEOUT:  local_value = {16'd0, entry_timeout};
      ADDR_STRIPE_TIMEOUT: local_value = {8'd0, stripe_timeout};
      ADDR_RETRY_LIMIT:    local_value = {28'd0, retry_limit};
      ADDR_DESC_STRIPE:    local_value = desc_stripe;
      ADDR_RING_STATUS:    local_value = {31'd0, !core_up};
      default:             local_value = 32'd0;
    endcase
  end

  always_comb begin
    case (addr)
      ADDR_CONTROL:        config_value = {31'd0, data[0]};
      ADDR_ENTRY_TIMEOUT:  config_value = {16'd0, data[15:0]};
      ADDR_STRIPE_TIMEOUT: config_value = {8'd0, data[23:0]};
      default:             config_value = {28'd0, data[3:0]};
    endcase
  end

  // RESEND ORDER
  logic        resend_pending;
  logic [1:0]  resend_index;
  logic [31:0] resend_value;

  always_comb begin
    case (resend_index)
      2'd0:    resend_value = {31'd0, control_enable};
      2'd1:    resend_value = {16'd0, entry_timeout};
      2'd2:    resend_value = {8'd0, stripe_timeout};
      default: resend_value = {28'd0, retry_limit};
    endcase
  end

  // SERVICE DECISIONS
  logic crossing_idle;
  logic resend_first;
  logic serve;
  logic start_access;
  logic finish_local;
  logic local_error;
  logic resend_start;
  logic resend_done;
  logic access_dropped;
  logic access_done;

  assign crossing_idle = !x_req && !ack_seen;
  assign resend_first = resend_pending && core_up;
  assign serve = (state == SERVE) && !forward && !resend_first && (!uses_crossing || !core_up || crossing_idle);
  assign start_access = serve && uses_crossing && core_up;
  assign finish_local = serve && !(uses_crossing && core_up);
  assign local_error = bad_access || ((core_read || push) && !core_up);
  assign resend_start = resend_first && crossing_idle;
  assign resend_done = x_req && (state != WAIT_CORE) && ack_seen;
  assign access_dropped = (state == WAIT_CORE) && !core_up;
  assign access_done = (state == WAIT_CORE) && core_up && ack_seen;

  function automatic logic [31:0] reply_header(input logic write, input logic error, input logic [7:0] address);
    reply_header = {1'b1, write, error, 5'd0, 8'd0, 8'd0, address};
  endfunction

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RECEIVE_HEADER;
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      case (state)
        RECEIVE_HEADER: begin
          if (ring_in_valid && ring_in_ready) begin
            header <= ring_in_data;
            state <= RECEIVE_DATA;
          end
        end

        RECEIVE_DATA: begin
          if (ring_in_valid && ring_in_ready) begin
            data <= ring_in_data;
            state <= SERVE;
          end
        end

        SERVE: begin
          if (forward) begin
            ring_out_data <= is_reply ? header : {header[31:24], hop - 8'd1, header[15:0]};
            ring_out_valid <= 1'b1;
            state <= SEND_HEADER;
          end else if (finish_local) begin
            ring_out_data <= reply_header(is_write, local_error, addr);
            ring_out_valid <= 1'b1;
            if (!is_write) begin
              data <= local_error ? 32'd0 : local_value;
            end
            state <= SEND_HEADER;
          end else if (start_access) begin
            state <= WAIT_CORE;
          end
        end

        // A configuration write that meets a core reset ends without error,
        // because the resend after the reset carries the new value.
        WAIT_CORE: begin
          if (access_dropped) begin
            ring_out_data <= reply_header(is_write, !config_write, addr);
            ring_out_valid <= 1'b1;
            if (!is_write) begin
              data <= 32'd0;
            end
            state <= SEND_HEADER;
          end else if (access_done) begin
            ring_out_data <= reply_header(is_write, x_err, addr);
            ring_out_valid <= 1'b1;
            if (!is_write) begin
              data <= x_rdata;
            end
            state <= SEND_HEADER;
          end
        end

        SEND_HEADER: begin
          if (ring_out_ready) begin
            ring_out_data <= data;
            state <= SEND_DATA;
          end
        end

        SEND_DATA: begin
          if (ring_out_ready) begin
            ring_out_valid <= 1'b0;
            state <= RECEIVE_HEADER;
          end
        end

        default: begin
          state <= RECEIVE_HEADER;
        end
      endcase

      // The valid output takes the pin as well, so that nothing leaves the
      // node once an edge has sampled its reset low.
      if (!rst_pin_n) begin
        ring_out_valid <= 1'b0;
      end
    end
  end

  // INPUT READY
  logic receiving_next;

  assign receiving_next = (state == RECEIVE_HEADER)
                       || ((state == RECEIVE_DATA) && !(ring_in_valid && ring_in_ready))
                       || ((state == SEND_DATA) && ring_out_ready);

  // The ready flop takes the pin, so it falls one edge before the node is
  // reset and rises on the edge that releases the node.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      ring_in_ready <= 1'b0;
    end else begin
      ring_in_ready <= !rst_n || receiving_next;
    end
  end

  // CONFIGURATION WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      entry_timeout <= 16'h1000;
      stripe_timeout <= 24'h01_0000;
      retry_limit <= 4'h3;
      desc_stripe <= 32'd0;
    end else if ((finish_local || start_access) && local_write) begin
      case (addr)
        ADDR_CONTROL:        control_enable <= data[0];
        ADDR_ENTRY_TIMEOUT:  entry_timeout <= data[15:0];
        ADDR_STRIPE_TIMEOUT: stripe_timeout <= data[23:0];
        ADDR_RETRY_LIMIT:    retry_limit <= data[3:0];
        default:             desc_stripe <= data;
      endcase
    end
  end

  // CROSSING REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_req <= 1'b0;
      x_op <= OP_CONFIG;
      x_addr <= 8'd0;
      x_wdata <= 36'd0;
    end else if (start_access) begin
      x_req <= 1'b1;
      x_op <= push ? OP_PUSH : (core_read ? OP_READ : OP_CONFIG);
      x_addr <= addr;
      x_wdata <= push ? {data[3:0], desc_stripe} : {4'd0, config_value};
    end else if (resend_start) begin
      x_req <= 1'b1;
      x_op <= OP_CONFIG;
      x_addr <= {6'd0, resend_index} + 8'd1;
      x_wdata <= {4'd0, resend_value};
    end else if (x_req && (!core_up || ack_seen)) begin
      x_req <= 1'b0;
    end
  end

  // RESEND STATE
  // After a ring reset core_up shows the core's real state by the edge that
  // takes the first data flit, so the first access needs no extra wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_pending <= 1'b1;
      resend_index <= 2'd0;
    end else if (!core_up) begin
      resend_pending <= 1'b1;
      resend_index <= 2'd0;
    end else if (resend_done) begin
      resend_index <= resend_index + 2'd1;
      if (resend_index == 2'd3) begin
        resend_pending <= 1'b0;
      end
    end
  end

endmodule
