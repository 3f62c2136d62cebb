module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  // both stages are plain scan flops, so the reset asserts and releases on
  // the clock; the pulse at the pin must therefore span three clock cycles
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_out = ~stage2 & ~test_mode;

endmodule
