module bus_pipeline (
  input  logic         clk,
  input  logic [255:0] bus_in,
  output logic [255:0] bus_out
);

  logic [255:0] first_stage;
  logic [255:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= bus_in;
    second_stage <= first_stage;
  end

  assign bus_out = second_stage;

endmodule
