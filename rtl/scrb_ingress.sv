// Ingress port: skid buffer with registered ready and TUSER decode.
module scrb_ingress (
  input  logic         clk,
  input  logic         rst_pin_n,      // raw reset pin, for in_tready
  input  logic         rst_n,          // registered reset
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [127:0] in_tdata,
  input  logic [13:0]  in_tuser,
  output logic         head_valid,     // oldest beat held
  output logic [127:0] head_data,
  output logic [1:0]   head_tag,
  output logic [3:0]   head_member,
  output logic [7:0]   head_beat,
  input  logic         head_pop        // window took or dropped the head beat this cycle
);

  // BUFFER STATE
  logic         spare_valid;
  logic [13:0]  head_user;
  logic [13:0]  spare_user;
  logic [127:0] slot_data [2];
  logic         write_slot;
  logic         read_slot;

  logic         accept;
  logic         take;
  logic         head_moves;
  logic         head_valid_next;
  logic         spare_valid_next;

  assign accept = in_tvalid & in_tready;
  assign take = head_pop & head_valid;
  assign head_moves = take | ~head_valid;

  // OCCUPANCY
  always_comb begin
    if (head_moves) begin
      head_valid_next = spare_valid | accept;
      spare_valid_next = spare_valid & accept;
    end else begin
      head_valid_next = 1'b1;
      spare_valid_next = spare_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ take;
    end
  end

  // READY
  // The ready register takes the pin as its reset, so the port closes one
  // edge before the logic behind it is reset. While that logic is still in
  // reset the buffer is empty, so ready rises at the first edge that
  // samples the pin high.
  always_ff @(posedge clk) begin
    if (!rst_pin_n)
      in_tready <= 1'b0;
    else
      in_tready <= ~spare_valid_next | ~rst_n;
  end

  // TUSER HEAD AND SPARE
  // While ready is high the spare holds no beat, so it can load the port
  // every cycle without an enable from in_tvalid.
  always_ff @(posedge clk) begin
    if (head_moves)
      head_user <= spare_valid ? spare_user : in_tuser;
    if (in_tready)
      spare_user <= in_tuser;
  end

  // DATA SLOTS
  // The data sits in two slots behind a read pointer, so the late pop
  // steers only the TUSER head and one pointer flop.
  always_ff @(posedge clk) begin
    if (in_tready) begin
      if (write_slot)
        slot_data[1] <= in_tdata;
      else
        slot_data[0] <= in_tdata;
    end
  end

  assign head_data = read_slot ? slot_data[1] : slot_data[0];

  // TUSER FIELDS
  assign head_tag = head_user[13:12];
  assign head_member = head_user[11:8];
  assign head_beat = head_user[7:0];

endmodule
