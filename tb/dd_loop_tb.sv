`timescale 1ns/1ps

module dd_loop_tb;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real MGMT_HALF_NS = 1.6;
  localparam real SAMPLE_NS = 0.05;
  localparam real DRIVE_NS = 0.1;
  localparam int AMPLITUDE = 16;
  localparam int TRACE_FROM = 16;

  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_WEIGHTS = 16'h000C;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_clk = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic [47:0] sample_data = '0;
  logic sample_valid = 1'b0;
  logic sample_frame = 1'b0;
  logic [47:0] soft_data;
  logic soft_valid;
  logic soft_frame;
  logic [255:0] fec_bus_in = '0;
  logic [255:0] fec_bus_out;
  logic [7:0] mgmt_in_data = '0;
  logic mgmt_in_valid = 1'b0;
  logic mgmt_in_last = 1'b0;
  logic [7:0] mgmt_out_data;
  logic mgmt_out_valid;
  logic mgmt_out_last;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  ashburton_mimo dut (.*);

  // run settings
  int unsigned perturb_cycle = 0;
  int unsigned end_cycle = 700;
  logic [31:0] weights = 32'h0000_0008;
  logic [31:0] control = 32'h0000_000D;

  initial begin
    void'($value$plusargs("perturb=%d", perturb_cycle));
    void'($value$plusargs("end=%d", end_cycle));
    void'($value$plusargs("weights=%h", weights));
    void'($value$plusargs("control=%h", control));
  end

  // clocks
  initial begin
    forever begin
      /* verilator lint_off ZERODLY */
      #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
      /* verilator lint_on ZERODLY */
    end
  end

  initial begin
    #0.37;
    forever #(MGMT_HALF_NS) mgmt_clk = ~mgmt_clk;
  end

  int unsigned core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // QPSK symbols with noise, from a generator that both runs share
  logic [63:0] seed = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] xorshift(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  function automatic logic [5:0] component(logic sign, logic [2:0] noise);
    int value;
    value = (sign ? -AMPLITUDE : AMPLITUDE) + int'(noise) - 3;
    return 6'(value);
  endfunction

  function automatic logic [47:0] negated(logic [47:0] pair);
    logic [47:0] result;
    for (int field = 0; field < 8; field++)
      result[6*field +: 6] = -pair[6*field +: 6];
    return result;
  endfunction

  // samples, valid in every cycle, one pair replaced in the perturbed run
  always @(posedge core_clk) begin
    logic [47:0] pair;
    #(DRIVE_NS);
    seed = xorshift(seed);
    for (int field = 0; field < 8; field++)
      pair[6*field +: 6] = component(seed[field], seed[8 + 3*field +: 3]);
    if (perturb_cycle != 0 && core_cycle == perturb_cycle)
      pair = negated(pair);
    sample_data = pair;
    sample_valid = core_rst_n;
  end

  // management writes
  task automatic mgmt_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] packet;
    packet = {8'h00, 8'h02, address, data};
    for (int index = 0; index < 8; index++) begin
      @(posedge mgmt_clk);
      #(DRIVE_NS);
      mgmt_in_data = packet[63 - 8 * index -: 8];
      mgmt_in_valid = 1'b1;
      mgmt_in_last = index == 7;
    end
    @(posedge mgmt_clk);
    #(DRIVE_NS);
    mgmt_in_data = '0;
    mgmt_in_valid = 1'b0;
    mgmt_in_last = 1'b0;
  endtask

  initial begin
    repeat (6)
      @(posedge mgmt_clk);
    #(DRIVE_NS);
    mgmt_rst_n = 1'b1;
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    repeat (4)
      @(posedge mgmt_clk);
    mgmt_write(REG_WEIGHTS, weights);
    mgmt_write(REG_CONTROL, control);
  end

  // register trace: edge, pin register, DD mode and every accumulator
  always @(posedge core_clk) begin
    #(SAMPLE_NS);
    if (core_cycle >= TRACE_FROM)
      $display("TRACE %0d %h %b %h %h %b %h %h %h %h",
               core_cycle, dut.u_sample_input.pin_data, dut.u_sample_input.pin_valid,
               dut.cfg_weights, dut.cfg_mu, dut.u_tap_update.error_mode,
               dut.u_tap_update.gen_filter[0].accumulators, dut.u_tap_update.gen_filter[1].accumulators,
               dut.u_tap_update.gen_filter[2].accumulators, dut.u_tap_update.gen_filter[3].accumulators);
    if (core_cycle >= end_cycle) begin
      $display("END %0d", core_cycle);
      $finish;
    end
  end

endmodule
