module sram_tap_store (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // the macro is clocked only in a cycle that reads or writes it
  logic memory_clock;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_mode),
    .gated_clk   (memory_clock)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (memory_clock),
    .ce_in   (ce)
  );

endmodule
