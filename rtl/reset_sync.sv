module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  // both stages are scan flops without an asynchronous reset, so a reset
  // pulse at the pin must last three clock cycles with the clock running
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_out = ~stage2 & ~test_mode;

endmodule
