module sample_input (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] sample_data,
  input  logic        sample_valid,
  input  logic        sample_frame,
  output logic        north_valid,
  output logic        north_frame,
  output logic [47:0] north_data,
  output logic        south_valid,
  output logic        south_frame,
  output logic [47:0] south_data
);

  logic        pin_valid;
  logic        pin_frame;
  logic [47:0] pin_data;

  // pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      pin_frame <= 1'b0;
    end else begin
      pin_valid <= sample_valid;
      pin_frame <= sample_valid & sample_frame;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= sample_data;
  end

  // fan-out registers, one for each half of the butterfly
  always_ff @(posedge clk) begin
    if (rst) begin
      north_valid <= 1'b0;
      north_frame <= 1'b0;
      south_valid <= 1'b0;
      south_frame <= 1'b0;
    end else begin
      north_valid <= pin_valid;
      north_frame <= pin_frame;
      south_valid <= pin_valid;
      south_frame <= pin_frame;
    end
  end

  // Data of an empty cycle is cleared here, so nothing unknown from the pins
  // travels further down the pipeline.
  always_ff @(posedge clk) begin
    north_data <= pin_valid ? pin_data : '0;
    south_data <= pin_valid ? pin_data : '0;
  end

endmodule
