// power intent of the memory clock gates, bound into every memory wrapper and read at the macro's own pins
module memory_clock_checker #(
  parameter bit IDLE_IN_WORKLOAD = 1'b0
) (
  input logic clk,
  input logic test_enable,
  input logic macro_clock,
  input logic access,
  input logic write,
  input logic write_valid
);

  int unsigned macro_edges;
  int unsigned edges_before;
  logic        requested;
  logic        written;
  logic        scan;
  bit          workload;

  initial begin
    workload = $test$plusargs("test=workload");
  end

  always @(posedge macro_clock) begin
    macro_edges <= macro_edges + 1;
  end

  // the request and the edge count as they stood just before the rising edge of clk
  always @(posedge clk) begin
    requested    <= access;
    written      <= write & ~write_valid;
    scan         <= test_enable;
    edges_before <= macro_edges;
  end

  always @(negedge clk) begin
    if (requested && macro_edges == edges_before) begin
      $error("%m: the macro was read or written with its clock gate closed");
    end
    if (!requested && !scan && macro_edges != edges_before) begin
      $error("%m: the macro was clocked with no read or write");
    end
    if (written) begin
      $error("%m: a history word was written without a valid pair");
    end
    if (IDLE_IN_WORKLOAD && workload && macro_edges != edges_before) begin
      $error("%m: a memory that the workload leaves idle was clocked");
    end
  end

endmodule

bind sram_hist memory_clock_checker u_write_check (
  .clk         (clk),
  .test_enable (test_mode),
  .macro_clock (u_macro.wclk),
  .access      (u_macro.wen_in),
  .write       (u_macro.wen_in),
  .write_valid (u_macro.wdata_in[24])
);

bind sram_hist memory_clock_checker u_read_check (
  .clk         (clk),
  .test_enable (test_mode),
  .macro_clock (u_macro.rclk),
  .access      (u_macro.ren_in),
  .write       (1'b0),
  .write_valid (1'b1)
);

bind sram_tap_store memory_clock_checker #(.IDLE_IN_WORKLOAD(1'b1)) u_clock_check (
  .clk         (clk),
  .test_enable (test_mode),
  .macro_clock (u_macro.clk),
  .access      (u_macro.ce_in),
  .write       (1'b0),
  .write_valid (1'b1)
);

bind sram_capture memory_clock_checker #(.IDLE_IN_WORKLOAD(1'b1)) u_clock_check (
  .clk         (clk),
  .test_enable (test_mode),
  .macro_clock (u_macro.clk),
  .access      (u_macro.ce_in),
  .write       (1'b0),
  .write_valid (1'b1)
);

bind sram_trace memory_clock_checker #(.IDLE_IN_WORKLOAD(1'b1)) u_clock_check (
  .clk         (clk),
  .test_enable (test_mode),
  .macro_clock (u_macro.clk),
  .access      (u_macro.ce_in),
  .write       (1'b0),
  .write_valid (1'b1)
);
