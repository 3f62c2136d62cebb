`timescale 1ns/1ps

// outputs are sampled at the falling edge of their clock, half a cycle after the pin registers load
module four_state_tb;

  localparam int RESET_CORE_CYCLES = 32;   // core cycles with both reset pins low (9 management cycles)
  localparam int RUN_CORE_CYCLES = 800;    // core cycles after the release (222 management cycles)
  localparam int SETTLE = 2;               // the reset ends at the second rising edge after the pin rises
  localparam int BUS_DELAY = 2;            // fec_bus_out repeats fec_bus_in two cycles later
  localparam int REPORT_LIMIT = 5;         // lines printed for each kind of finding
  localparam real CORE_HALF_NS = 0.4445;
  localparam real MGMT_HALF_NS = 1.6;
  localparam real MGMT_OFFSET_NS = 0.37;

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

  initial forever #(CORE_HALF_NS) core_clk = ~core_clk;
  initial begin
    #(MGMT_OFFSET_NS);
    forever #(MGMT_HALF_NS) mgmt_clk = ~mgmt_clk;
  end

  // rising edges since each reset pin rose (0 while it is low)
  int core_edges = 0;
  int mgmt_edges = 0;
  int core_cycle = 0;
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_rst_n) core_edges <= core_edges + 1;
  end
  int mgmt_cycle = 0;
  always @(posedge mgmt_clk) begin
    mgmt_cycle <= mgmt_cycle + 1;
    if (mgmt_rst_n) mgmt_edges <= mgmt_edges + 1;
  end

  // findings
  int control_unknown = 0;     // after the settling window: fails
  int idle_data_unknown = 0;   // data while its valid is low, which the interface gives as 0: fails
  int bus_unknown = 0;         // through-bus two cycles after a defined input: fails
  int valid_data_unknown = 0;  // data of a transfer: fails, counted apart (see doc/own_checks.rst)
  int reset_control_unknown = 0;
  int soft_transfers = 0;
  int mgmt_transfers = 0;
  int core_samples = 0;
  int mgmt_samples = 0;

  task automatic finding(string kind, inout int count, input string text);
    if (count < REPORT_LIMIT)
      $display("%s %s", kind, text);
    count++;
  endtask

  // core outputs at the falling edge of core_clk
  always @(negedge core_clk) begin
    if (core_cycle > BUS_DELAY && $isunknown(fec_bus_out))
      finding("FAIL", bus_unknown, $sformatf("fec_bus_out = %h at core cycle %0d", fec_bus_out, core_cycle));
    if (core_edges >= SETTLE) begin
      core_samples++;
      if ($isunknown({soft_valid, soft_frame, scan_out}))
        finding("FAIL", control_unknown, $sformatf("core cycle %0d after release: soft_valid %b soft_frame %b scan_out %h",
                                                   core_edges, soft_valid, soft_frame, scan_out));
      else if (soft_valid !== 1'b1 && $isunknown(soft_data))
        finding("FAIL", idle_data_unknown, $sformatf("core cycle %0d after release: soft_data %h with soft_valid low",
                                                     core_edges, soft_data));
      else if (soft_valid === 1'b1 && $isunknown(soft_data))
        finding("FAIL", valid_data_unknown, $sformatf("core cycle %0d after release: transfer data soft_data %h",
                                                      core_edges, soft_data));
      if (soft_valid === 1'b1) soft_transfers++;
    end else if (!core_rst_n && core_cycle > RESET_CORE_CYCLES / 2 && $isunknown({soft_valid, soft_frame}))
      reset_control_unknown++;
  end

  // management outputs at the falling edge of mgmt_clk
  always @(negedge mgmt_clk) begin
    if (mgmt_edges >= SETTLE) begin
      mgmt_samples++;
      if ($isunknown({mgmt_out_valid, mgmt_out_last}))
        finding("FAIL", control_unknown, $sformatf("management cycle %0d after release: mgmt_out_valid %b mgmt_out_last %b",
                                                   mgmt_edges, mgmt_out_valid, mgmt_out_last));
      else if (mgmt_out_valid !== 1'b1 && $isunknown(mgmt_out_data))
        finding("FAIL", idle_data_unknown, $sformatf("management cycle %0d after release: mgmt_out_data %h with mgmt_out_valid low",
                                                     mgmt_edges, mgmt_out_data));
      else if (mgmt_out_valid === 1'b1 && $isunknown(mgmt_out_data))
        finding("FAIL", valid_data_unknown, $sformatf("management cycle %0d after release: transfer data mgmt_out_data %h",
                                                      mgmt_edges, mgmt_out_data));
      if (mgmt_out_valid === 1'b1) mgmt_transfers++;
    end else if (!mgmt_rst_n && mgmt_cycle > 4 && $isunknown({mgmt_out_valid, mgmt_out_last}))
      reset_control_unknown++;
  end

  // inputs change a tenth of a nanosecond after the rising edge of their clock
  task automatic core_next();
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic mgmt_next();
    @(posedge mgmt_clk);
    #0.1;
  endtask

  // an eight-byte packet: hop count, opcode, address, data
  task automatic packet(input logic [7:0] hop, input logic [7:0] opcode, input logic [15:0] address,
                        input logic [31:0] data);
    logic [63:0] bytes;
    bytes = {hop, opcode, address, data};
    for (int index = 0; index < 8; index++) begin
      mgmt_next();
      mgmt_in_valid = 1'b1;
      mgmt_in_last = index == 7;
      mgmt_in_data = bytes[63 - 8 * index -: 8];
    end
    mgmt_next();
    mgmt_in_valid = 1'b0;
    mgmt_in_last = 1'b0;
    mgmt_in_data = '0;
    repeat (12) mgmt_next();
  endtask

  int unsigned seed = 32'd7071;

  // through-bus: random from the start, in every cycle
  initial begin
    fec_bus_in = {8{$random(seed)}};
    forever begin
      core_next();
      for (int word = 0; word < 8; word++)
        fec_bus_in[32 * word +: 32] = $random(seed);
    end
  end

  // resets, then sample traffic
  initial begin
    repeat (RESET_CORE_CYCLES) core_next();
    core_rst_n = 1'b1;
    repeat (SETTLE + 2) core_next();
    repeat (RUN_CORE_CYCLES - SETTLE - 2) begin
      core_next();
      sample_valid = ($random(seed) & 3) != 0;
      sample_frame = ($random(seed) & 15) == 0;
      sample_data = {$random(seed), $random(seed)};
    end
    $display("four_state: core %0d cycles checked, %0d soft transfers; management %0d cycles checked, %0d bytes out",
             core_samples, soft_transfers, mgmt_samples, mgmt_transfers);
    $display("four_state: %0d control unknown after reset, %0d idle data unknown, %0d bus unknown, %0d transfer data unknown",
             control_unknown, idle_data_unknown, bus_unknown, valid_data_unknown);
    $display("four_state: control outputs unknown in %0d samples of the late reset (inform only)", reset_control_unknown);
    $display("four_state: end");
    $finish;
  end

  // management: released with the core, then reads and a write of registers with reset values
  initial begin
    @(posedge core_rst_n);
    #0.05 mgmt_rst_n = 1'b1;
    repeat (30) mgmt_next();
    packet(8'd0, 8'h01, 16'h0000, 32'h0);          // read ID
    packet(8'd0, 8'h02, 16'h0004, 32'h0000_0008);  // write CONTROL with its reset value
    packet(8'd0, 8'h01, 16'h0004, 32'h0);          // read CONTROL
    packet(8'd0, 8'h01, 16'h0028, 32'h0);          // read STATUS
    packet(8'd3, 8'h01, 16'h0000, 32'h1234_5678);  // forwarded only
  end

endmodule
