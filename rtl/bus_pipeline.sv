module bus_pipeline (
  input  logic         clk,
  input  logic [255:0] bus_in,
  output logic [255:0] bus_out
);

  logic [255:0] first_stage;
  logic [255:0] second_stage_n;

  // The second stage holds the complement. The kit's scan flops have only an
  // inverted output, so the first stage's output drives the second stage and
  // the second stage's drives the pins with no inverter between them.
  always_ff @(posedge clk) begin
    first_stage    <= bus_in;
    second_stage_n <= ~first_stage;
  end

  assign bus_out = ~second_stage_n;

endmodule
