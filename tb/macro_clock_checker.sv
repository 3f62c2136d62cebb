// The memory clock checker of tb/memory_clock_checker.sv, bound into the SRAM models themselves rather than
// into the memory wrappers, with the bench's core clock and test mode by their full names. A flattened netlist
// of the design keeps the SRAM models as modules but not the wrappers, so these binds still find the macro
// pins there; the sign-off's mutant runs read such a netlist, in which the wrapper binds find nothing.
// Used by the extra bench of signoff/ashburton_mimo.toml, with tb/memory_clock_checker.sv for the module.

bind fakeregfile_32x46 memory_clock_checker u_write_pins (
  .clk         (ashburton_mimo_tb.core_clk),
  .test_enable (ashburton_mimo_tb.test_mode),
  .macro_clock (wclk),
  .access      (wen_in),
  .write       (wen_in),
  .write_valid (wdata_in[24])
);

bind fakeregfile_32x46 memory_clock_checker u_read_pins (
  .clk         (ashburton_mimo_tb.core_clk),
  .test_enable (ashburton_mimo_tb.test_mode),
  .macro_clock (rclk),
  .access      (ren_in),
  .write       (1'b0),
  .write_valid (1'b1)
);

bind fakeram7_64x256 memory_clock_checker #(.IDLE_IN_WORKLOAD(1'b1)) u_clock_pins (
  .clk         (ashburton_mimo_tb.core_clk),
  .test_enable (ashburton_mimo_tb.test_mode),
  .macro_clock (clk),
  .access      (ce_in),
  .write       (1'b0),
  .write_valid (1'b1)
);

bind fakeram7_256x32 memory_clock_checker #(.IDLE_IN_WORKLOAD(1'b1)) u_clock_pins (
  .clk         (ashburton_mimo_tb.core_clk),
  .test_enable (ashburton_mimo_tb.test_mode),
  .macro_clock (clk),
  .access      (ce_in),
  .write       (1'b0),
  .write_valid (1'b1)
);

bind fakeram_256x64 memory_clock_checker #(.IDLE_IN_WORKLOAD(1'b1)) u_clock_pins (
  .clk         (ashburton_mimo_tb.core_clk),
  .test_enable (ashburton_mimo_tb.test_mode),
  .macro_clock (clk),
  .access      (ce_in),
  .write       (1'b0),
  .write_valid (1'b1)
);
