module sram_hist (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wr_enable,
  input  logic [4:0]  wr_addr,
  input  logic [25:0] wr_data,
  input  logic        rd_enable,
  input  logic [4:0]  rd_addr,
  output logic [25:0] rd_data
);

  // each clock pin runs only for its own access
  logic write_clock;
  logic read_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clock)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clock)
  );

  // upper 20 bits of the word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeregfile_32x46 u_macro (
    .rdata_out (read_word),
    .raddr_in  (rd_addr),
    .ren_in    (rd_enable),
    .wdata_in  ({20'b0, wr_data}),
    .waddr_in  (wr_addr),
    .wen_in    (wr_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clock),
    .wclk      (write_clock)
  );

  assign rd_data = read_word[25:0];

endmodule
