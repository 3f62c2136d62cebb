module packet_port (
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  in_data,
  input  logic        in_valid,
  input  logic        in_last,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_last,

  output logic        execute,
  output logic        execute_read,
  output logic        execute_write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        accepted,
  input  logic [31:0] read_data
);

  localparam logic [6:0] OPCODE_READ  = 7'h01;
  localparam logic [6:0] OPCODE_WRITE = 7'h02;

  logic [7:0]  data_pin;
  logic        valid_pin;
  logic        last_pin;
  logic [3:0]  sequence_length;
  logic [63:0] receive_bytes;
  logic        packet_ready;
  logic [7:0]  hop_count;
  logic [7:0]  opcode;
  logic [55:0] transmit_bytes;
  logic [2:0]  transmit_left;

  // pin registers
  always_ff @(posedge clk) begin
    data_pin <= in_data;
    if (rst) begin
      valid_pin <= 1'b0;
      last_pin  <= 1'b0;
    end else begin
      valid_pin <= in_valid;
      last_pin  <= in_last;
    end
  end

  // framing
  // a sequence ends at a byte with last or at a cycle without valid, and it
  // is a packet only if the byte with last is the eighth
  always_ff @(posedge clk) begin
    if (rst | ~valid_pin | last_pin) begin
      sequence_length <= 4'd0;
    end else if (sequence_length != 4'd8) begin
      sequence_length <= sequence_length + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_ready <= 1'b0;
    end else begin
      packet_ready <= valid_pin & last_pin & (sequence_length == 4'd7);
    end
  end

  // receive buffer, byte 0 of a complete packet in the top byte
  always_ff @(posedge clk) begin
    receive_bytes <= {receive_bytes[55:0], data_pin};
  end

  assign hop_count  = receive_bytes[63:56];
  assign opcode     = receive_bytes[55:48];
  assign address    = receive_bytes[47:32];
  assign write_data = receive_bytes[31:0];

  // execution request to the registers
  assign execute       = packet_ready & (hop_count == 8'd0) & ~opcode[7];
  assign execute_read  = opcode[6:0] == OPCODE_READ;
  assign execute_write = opcode[6:0] == OPCODE_WRITE;

  // transmit
  // byte 0 leaves in the cycle after the packet is complete, which gives the
  // fixed latency of ten cycles from pin to pin
  always_ff @(posedge clk) begin
    if (packet_ready) begin
      transmit_bytes[55:48] <= {opcode[7] | accepted, opcode[6:0]};
      transmit_bytes[47:32] <= address;
      transmit_bytes[31:0]  <= (accepted & execute_read) ? read_data : write_data;
    end else begin
      transmit_bytes <= {transmit_bytes[47:0], 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      transmit_left <= 3'd0;
      out_data      <= 8'd0;
      out_valid     <= 1'b0;
      out_last      <= 1'b0;
    end else if (packet_ready) begin
      transmit_left <= 3'd7;
      out_data      <= hop_count - 8'd1;
      out_valid     <= 1'b1;
      out_last      <= 1'b0;
    end else if (transmit_left != 3'd0) begin
      transmit_left <= transmit_left - 3'd1;
      out_data      <= transmit_bytes[55:48];
      out_valid     <= 1'b1;
      out_last      <= transmit_left == 3'd1;
    end else begin
      out_data  <= 8'd0;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end
  end

endmodule
