module sram_hist (
  input  logic        clk,
  input  logic [4:0]  wr_addr,
  input  logic [25:0] wr_data,
  input  logic [4:0]  rd_addr,
  output logic [25:0] rd_data
);

  // upper 20 bits of the word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeregfile_32x46 u_macro (
    .rdata_out (read_word),
    .raddr_in  (rd_addr),
    .ren_in    (1'b1),
    .wdata_in  ({20'b0, wr_data}),
    .waddr_in  (wr_addr),
    .wen_in    (1'b1),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  assign rd_data = read_word[25:0];

endmodule
