`timescale 1ns/1ps

module ashburton_mimo_tb;

  // the testbench expects the default TAPS of the top level
  localparam int TAPS = 2;

  localparam int MAX_CYCLES = 32768;
  localparam int MGMT_RING = 1024;
  localparam int TRAFFIC_LATENCY = 20;
  localparam int MGMT_LATENCY = 10;
  localparam int CONFIG_CYCLES = 24;
  localparam int MIRROR_CYCLES = 16;
  localparam int CAPTURE_WORDS = 256;
  localparam int TAP_SLOT = 5;
  localparam int POLL_LIMIT = 200;
  localparam int CASE_DRAIN = 24;
  localparam real MGMT_HALF_NS = 1.6;
  localparam real MGMT_OFFSET_NS = 0.37;
  localparam real SAMPLE_NS = 0.05;
  localparam real DRIVE_NS = 0.1;

  // segments of the phases case
  localparam int PHASE_SEGMENT = 450;
  localparam int PHASE_SETTLE = 64;
  localparam int PHASE_TAIL = 2;

  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_DONE = 8'h80;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_SWITCH_COUNT = 16'h0008;
  localparam logic [15:0] REG_WEIGHTS = 16'h000C;
  localparam logic [15:0] REG_CMA_RADIUS = 16'h0010;
  localparam logic [15:0] REG_DD_AMPLITUDE = 16'h0014;
  localparam logic [15:0] REG_CAPTURE = 16'h0018;
  localparam logic [15:0] REG_TAP_COMMAND = 16'h001C;
  localparam logic [15:0] REG_MEM_REQUEST = 16'h0020;
  localparam logic [15:0] REG_MEM_DATA = 16'h0024;
  localparam logic [15:0] REG_STATUS = 16'h0028;

  localparam logic [31:0] ID_VALUE = {16'h4153, 8'h01, 8'(TAPS)};
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0008;
  localparam logic [31:0] SWITCH_COUNT_RESET = 32'h0000_2000;
  localparam logic [31:0] WEIGHTS_RESET = 32'h0004_5678;
  localparam logic [31:0] CMA_RADIUS_RESET = 32'h0000_0200;
  localparam logic [31:0] DD_AMPLITUDE_RESET = 32'h0000_0010;

  localparam logic [31:0] CONTROL_FORCE_DD = 32'h01;
  localparam logic [31:0] CONTROL_FREEZE = 32'h02;

  localparam logic [31:0] STATUS_DD_MODE = 32'h01;
  localparam logic [31:0] STATUS_CAPTURE_BUSY = 32'h02;
  localparam logic [31:0] STATUS_CAPTURE_DONE = 32'h04;
  localparam logic [31:0] STATUS_READ_BUSY = 32'h08;
  localparam logic [31:0] STATUS_READ_REFUSED = 32'h10;
  localparam logic [31:0] STATUS_COMMAND_BUSY = 32'h20;

  localparam int MEMORY_TRACE = 4;
  localparam int MEMORY_TAP_STORE = 5;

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

  // clocks
  real core_period_ns = 0.889;
  real core_high_ns = 0.444;
  real core_low_ns = 0.445;
  bit core_clock_held = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.889;
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    forever begin
      /* verilator lint_off ZERODLY */
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
      /* verilator lint_on ZERODLY */
      wait (!core_clock_held);
    end
  end

  initial begin
    #(MGMT_OFFSET_NS);
    forever begin
      #(MGMT_HALF_NS) mgmt_clk = 1'b1;
      #(MGMT_HALF_NS) mgmt_clk = 1'b0;
    end
  end

  int unsigned core_cycle = 0;
  int unsigned mgmt_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge mgmt_clk)
    mgmt_cycle <= mgmt_cycle + 1;

  realtime core_rise_ns = 0.0;
  realtime mgmt_rise_ns = 0.0;

  always @(posedge core_clk)
    core_rise_ns = $realtime;

  always @(posedge mgmt_clk)
    mgmt_rise_ns = $realtime;

  task automatic core_next();
    @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic mgmt_next();
    @(posedge mgmt_clk);
    #(DRIVE_NS);
  endtask

  // verdict
  string test = "";
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60)
      $display("BENCH FAIL %s: %s", test, message);
    else if (error_count == 61)
      $display("BENCH FAIL %s: further failures are not shown", test);
  endfunction

  // through-bus
  logic [63:0] bus_seed = 64'h9E37_79B9_7F4A_7C15;
  logic [255:0] bus_sent_1 = '0;
  logic [255:0] bus_sent_2 = '0;
  int bus_driven = 0;

  function automatic logic [63:0] xorshift(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  always @(posedge core_clk) begin
    logic [255:0] word;
    #(SAMPLE_NS);
    if (bus_driven >= 2 && core_cycle > 8 && fec_bus_out !== bus_sent_2)
      fail($sformatf("core cycle %0d: fec_bus_out %h, expected %h", core_cycle, fec_bus_out, bus_sent_2));
    #(DRIVE_NS - SAMPLE_NS);
    for (int part = 0; part < 4; part++) begin
      bus_seed = xorshift(bus_seed);
      word[64 * part +: 64] = bus_seed;
    end
    fec_bus_in = word;
    bus_sent_2 = bus_sent_1;
    bus_sent_1 = word;
    bus_driven++;
  end

  // soft outputs outside traffic
  bit soft_idle_check = 1'b0;

  always @(posedge core_clk) begin
    #(SAMPLE_NS);
    if (soft_idle_check && (soft_valid !== 1'b0 || soft_frame !== 1'b0 || soft_data !== '0))
      fail($sformatf("core cycle %0d: soft outputs valid %b frame %b data %h without traffic",
                     core_cycle, soft_valid, soft_frame, soft_data));
  end

  // management output monitor, one slot for each management cycle
  bit mgmt_check = 1'b0;
  bit mgmt_expect_valid [MGMT_RING];
  bit mgmt_expect_free [MGMT_RING];
  bit mgmt_expect_last [MGMT_RING];
  logic [7:0] mgmt_expect_data [MGMT_RING];
  logic [7:0] mgmt_expect_mask [MGMT_RING];
  logic [7:0] mgmt_seen [MGMT_RING];

  initial begin
    for (int slot = 0; slot < MGMT_RING; slot++) begin
      mgmt_expect_valid[slot] = 1'b0;
      mgmt_expect_free[slot] = 1'b0;
      mgmt_expect_last[slot] = 1'b0;
      mgmt_expect_data[slot] = '0;
      mgmt_expect_mask[slot] = '0;
      mgmt_seen[slot] = '0;
    end
  end

  always @(posedge mgmt_clk) begin
    int slot;
    #(SAMPLE_NS);
    slot = int'(mgmt_cycle % MGMT_RING);
    mgmt_seen[slot] = mgmt_out_data;
    if (mgmt_check && !mgmt_expect_free[slot]) begin
      if (mgmt_expect_valid[slot]) begin
        if (mgmt_out_valid !== 1'b1 || mgmt_out_last !== mgmt_expect_last[slot]
            || ((mgmt_out_data ^ mgmt_expect_data[slot]) & mgmt_expect_mask[slot]) !== 8'h00)
          fail($sformatf("mgmt cycle %0d: out valid %b last %b data %h, expected valid 1 last %b data %h mask %h",
                         mgmt_cycle, mgmt_out_valid, mgmt_out_last, mgmt_out_data,
                         mgmt_expect_last[slot], mgmt_expect_data[slot], mgmt_expect_mask[slot]));
      end else if (mgmt_out_valid !== 1'b0 || mgmt_out_last !== 1'b0 || mgmt_out_data !== 8'h00) begin
        fail($sformatf("mgmt cycle %0d: out valid %b last %b data %h, expected idle",
                       mgmt_cycle, mgmt_out_valid, mgmt_out_last, mgmt_out_data));
      end
    end
    mgmt_expect_valid[slot] = 1'b0;
    mgmt_expect_free[slot] = 1'b0;
  end

  // management packets
  int unsigned last_write_start = 0;

  function automatic logic [63:0] packet_of(logic [7:0] hop, logic [7:0] opcode, logic [15:0] address,
                                            logic [31:0] data);
    return {hop, opcode, address, data};
  endfunction

  // executed: 0 forwarded untouched, 1 executed, 2 either
  function automatic void forward_of(input logic [63:0] packet, input int executed, input bit data_known,
                                     input logic [31:0] read_value, output logic [63:0] expected,
                                     output logic [63:0] mask);
    bit is_read;
    is_read = packet[55:48] == OP_READ;
    expected = packet;
    mask = '1;
    expected[63:56] = packet[63:56] - 8'd1;
    if (executed == 1) begin
      expected[55:48] = packet[55:48] | OP_DONE;
      if (is_read) begin
        expected[31:0] = read_value;
        if (!data_known)
          mask[31:0] = '0;
      end
    end else if (executed == 2) begin
      mask[55] = 1'b0;
      if (is_read)
        mask[31:0] = '0;
    end
  endfunction

  task automatic mgmt_drive(input logic [7:0] data, input bit valid, input bit last);
    mgmt_next();
    mgmt_in_data = data;
    mgmt_in_valid = valid;
    mgmt_in_last = last;
  endtask

  task automatic mgmt_idle(input int cycles);
    repeat (cycles)
      mgmt_drive(8'h00, 1'b0, 1'b0);
  endtask

  function automatic void mgmt_expect(input int unsigned start, input logic [63:0] expected,
                                      input logic [63:0] mask);
    for (int index = 0; index < 8; index++) begin
      int slot;
      slot = int'((start + MGMT_LATENCY + index) % MGMT_RING);
      mgmt_expect_valid[slot] = 1'b1;
      mgmt_expect_last[slot] = index == 7;
      mgmt_expect_data[slot] = expected[63 - 8 * index -: 8];
      mgmt_expect_mask[slot] = mask[63 - 8 * index -: 8];
    end
  endfunction

  // drives the eight bytes and leaves the last one on the pins
  task automatic mgmt_send(input logic [63:0] packet, input int executed, input bit data_known,
                           input logic [31:0] read_value, output int unsigned start);
    logic [63:0] expected;
    logic [63:0] mask;
    forward_of(packet, executed, data_known, read_value, expected, mask);
    for (int index = 0; index < 8; index++) begin
      mgmt_next();
      if (index == 0) begin
        start = mgmt_cycle;
        mgmt_expect(start, expected, mask);
      end
      mgmt_in_data = packet[63 - 8 * index -: 8];
      mgmt_in_valid = 1'b1;
      mgmt_in_last = index == 7;
    end
  endtask

  function automatic void mgmt_result(input int unsigned start, output bit done, output logic [31:0] data);
    int unsigned first;
    first = start + MGMT_LATENCY;
    done = mgmt_seen[(first + 1) % MGMT_RING][7];
    data = {mgmt_seen[(first + 4) % MGMT_RING], mgmt_seen[(first + 5) % MGMT_RING],
            mgmt_seen[(first + 6) % MGMT_RING], mgmt_seen[(first + 7) % MGMT_RING]};
  endfunction

  task automatic mgmt_collect(input int unsigned start, output bit done, output logic [31:0] data);
    while (mgmt_cycle < start + MGMT_LATENCY + 8)
      mgmt_next();
    mgmt_result(start, done, data);
  endtask

  task automatic mgmt_access(input logic [7:0] hop, input logic [7:0] opcode, input logic [15:0] address,
                             input logic [31:0] data, input int executed, output bit done,
                             output logic [31:0] result);
    int unsigned start;
    mgmt_send(packet_of(hop, opcode, address, data), executed, 1'b0, '0, start);
    mgmt_idle(1);
    mgmt_collect(start, done, result);
    if (opcode == OP_WRITE && hop == 8'h00 && done)
      last_write_start = start;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bit done;
    logic [31:0] result;
    mgmt_access(8'h00, OP_WRITE, address, data, 2, done, result);
    if (!done)
      fail($sformatf("write of %h to %h was refused", data, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit done;
    mgmt_access(8'h00, OP_READ, address, '0, 2, done, value);
    if (!done)
      fail($sformatf("read of %h was not executed", address));
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_refused(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] data,
                                input string what);
    bit done;
    logic [31:0] result;
    mgmt_access(8'h00, opcode, address, data, 0, done, result);
    if (done && !opcode[7])
      fail($sformatf("%s: opcode %h to %h was executed", what, opcode, address));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             output logic [31:0] status);
    int polls;
    polls = 0;
    reg_read(REG_STATUS, status);
    while ((status & mask) != value && polls < POLL_LIMIT) begin
      polls++;
      reg_read(REG_STATUS, status);
    end
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS %h after %0d polls", what, status, polls));
  endtask

  task automatic wait_configuration();
    while (mgmt_cycle < last_write_start + 8 + CONFIG_CYCLES)
      mgmt_next();
  endtask

  task automatic wait_mirror();
    repeat (MIRROR_CYCLES + 4)
      mgmt_next();
  endtask

  function automatic logic [31:0] memory_request(int memory, int lane, int word);
    return (32'(memory) << 20) | (32'(lane) << 16) | (32'(word) << 8);
  endfunction

  // one memory word by the full handshake
  task automatic memory_read(input int memory, input int lane, input int word, output logic [31:0] data,
                             output bit refused);
    bit done;
    logic [31:0] result;
    logic [31:0] status;
    mgmt_access(8'h00, OP_WRITE, REG_MEM_REQUEST, memory_request(memory, lane, word), 2, done, result);
    refused = !done;
    data = '0;
    if (done) begin
      wait_status(STATUS_READ_BUSY, 32'h0, "memory read", status);
      refused = status[4];
      reg_read(REG_MEM_DATA, data);
    end
  endtask

  // resets
  task automatic core_reset_pulse();
    core_next();
    core_rst_n = 1'b0;
    repeat (4)
      core_next();
    core_rst_n = 1'b1;
    repeat (2)
      core_next();
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (6)
      mgmt_next();
    mgmt_check = 1'b1;
    soft_idle_check = 1'b1;
    mgmt_rst_n = 1'b1;
    core_next();
    core_rst_n = 1'b1;
    repeat (2)
      mgmt_next();
    wait_mirror();
  endtask

  // test vectors
  string case_name = "";
  int case_cycles = 0;
  logic [63:0] case_cfg [8];
  logic [63:0] case_stim [MAX_CYCLES];
  logic [63:0] case_resp [MAX_CYCLES];
  logic [63:0] case_tx [MAX_CYCLES];
  logic [63:0] case_cap [6 * CAPTURE_WORDS];
  logic [63:0] case_taps [8];
  logic [49:0] case_got [MAX_CYCLES];

  task automatic load_case(input string name, input bit capture);
    string prefix;
    prefix = {"tests/cases/", name};
    case_name = name;
    for (int index = 0; index < 8; index++) begin
      case_cfg[index] = '1;
      case_taps[index] = '1;
    end
    for (int index = 0; index < MAX_CYCLES; index++) begin
      case_stim[index] = '1;
      case_resp[index] = '1;
      case_tx[index] = '1;
      case_got[index] = '0;
    end
    for (int index = 0; index < 6 * CAPTURE_WORDS; index++)
      case_cap[index] = '1;

    $readmemh({prefix, ".cfg"}, case_cfg);
    for (int index = 0; index < 8; index++)
      if (case_cfg[index][63:32] != 32'h0) begin
        fail($sformatf("%s.cfg is missing or short", prefix));
        case_cycles = 0;
        return;
      end
    case_cycles = int'(case_cfg[5][31:0]);
    if (case_cycles < CASE_DRAIN || case_cycles > MAX_CYCLES) begin
      fail($sformatf("%s.cfg gives %0d cycles", prefix, case_cycles));
      case_cycles = 0;
      return;
    end

    $readmemh({prefix, ".stim"}, case_stim, 0, case_cycles - 1);
    $readmemh({prefix, ".resp"}, case_resp, 0, case_cycles - 1);
    $readmemh({prefix, ".tx"}, case_tx, 0, case_cycles - 1);
    $readmemh({prefix, ".taps"}, case_taps);
    if (case_stim[case_cycles - 1][63:51] != 0 || case_resp[case_cycles - 1][63:50] != 0
        || case_tx[case_cycles - 1][63:8] != 0 || case_taps[7][63:32] != 0) begin
      fail($sformatf("a file of case %s is missing or short", name));
      case_cycles = 0;
      return;
    end
    if (capture) begin
      $readmemh({prefix, ".cap"}, case_cap);
      if (case_cap[6 * CAPTURE_WORDS - 1][63:32] != 0) begin
        fail($sformatf("%s.cap is missing or short", prefix));
        case_cycles = 0;
      end
    end
  endtask

  task automatic write_case_configuration();
    reg_write(REG_CONTROL, case_cfg[0][31:0]);
    reg_write(REG_SWITCH_COUNT, case_cfg[1][31:0]);
    reg_write(REG_WEIGHTS, case_cfg[2][31:0]);
    reg_write(REG_CMA_RADIUS, case_cfg[3][31:0]);
    reg_write(REG_DD_AMPLITUDE, case_cfg[4][31:0]);
    wait_configuration();
  endtask

  task automatic restore_slot(input int slot);
    logic [31:0] status;
    reg_write(REG_TAP_COMMAND, 32'h2 | (32'(slot) << 2));
    wait_status(STATUS_COMMAND_BUSY, 32'h0, "restore", status);
  endtask

  task automatic store_slot(input int slot);
    logic [31:0] status;
    reg_write(REG_TAP_COMMAND, 32'h1 | (32'(slot) << 2));
    wait_status(STATUS_COMMAND_BUSY, 32'h0, "store", status);
  endtask

  // core reset, restore when asked, configuration and capture arm
  task automatic prepare_case();
    logic [31:0] status;
    core_reset_pulse();
    if (case_cfg[6][0]) begin
      reg_write(REG_CONTROL, case_cfg[0][31:0] | CONTROL_FREEZE);
      wait_configuration();
      restore_slot(TAP_SLOT);
    end
    write_case_configuration();
    if (case_cfg[7][0]) begin
      reg_write(REG_CAPTURE, 32'h1);
      wait_status(STATUS_CAPTURE_BUSY, STATUS_CAPTURE_BUSY, "first arm", status);
    end
  endtask

  bit traffic_running = 1'b0;
  int traffic_cycle = 0;
  bit frame_in_gaps = 1'b0;
  int compare_cycles = MAX_CYCLES;

  // drives the stimulus and compares every cycle with the response
  task automatic run_traffic();
    int mismatches;
    mismatches = 0;
    if (case_cycles == 0)
      return;
    core_next();
    soft_idle_check = 1'b0;
    traffic_running = 1'b1;
    for (int cycle = 0; cycle < case_cycles; cycle++) begin
      logic [49:0] got;
      logic [49:0] expected;
      if (cycle > 0)
        core_next();
      traffic_cycle = cycle;
      got = {soft_frame, soft_valid, soft_data};
      expected = case_resp[cycle][49:0];
      case_got[cycle] = got;
      if (cycle < compare_cycles && got !== expected) begin
        mismatches++;
        if (mismatches <= 12)
          fail($sformatf("%s cycle %0d: soft frame,valid,data %013h, expected %013h",
                         case_name, cycle, got, expected));
      end
      core_rst_n = case_stim[cycle][50];
      sample_frame = case_stim[cycle][49] | (frame_in_gaps & !case_stim[cycle][48]);
      sample_valid = case_stim[cycle][48];
      sample_data = case_stim[cycle][47:0];
    end
    core_next();
    core_rst_n = 1'b1;
    sample_frame = 1'b0;
    sample_valid = 1'b0;
    sample_data = '0;
    soft_idle_check = 1'b1;
    traffic_running = 1'b0;
    if (mismatches > 0)
      fail($sformatf("%s: %0d of %0d cycles differ from the response", case_name, mismatches, case_cycles));
    else
      $display("case %s: %0d cycles match the response", case_name,
               compare_cycles < case_cycles ? compare_cycles : case_cycles);
  endtask

  function automatic logic [7:0] soft_signs(logic [47:0] data);
    logic [7:0] signs;
    for (int lane = 0; lane < 2; lane++)
      for (int index = 0; index < 4; index++)
        signs[4 * lane + index] = data[24 * lane + 6 * index + 5];
    return signs;
  endfunction

  // first stimulus cycle after the last core reset in the stimulus
  function automatic int after_last_reset();
    int first;
    first = 0;
    for (int cycle = 0; cycle < case_cycles; cycle++)
      if (!case_stim[cycle][50])
        first = cycle + 3;
    return first;
  endfunction

  // hard decisions of the pairs driven in [start, stop) against the transmitted ones
  function automatic int decision_errors(int start, int stop, output int decisions);
    int wrong;
    wrong = 0;
    decisions = 0;
    for (int cycle = start; cycle < stop; cycle++) begin
      logic [49:0] got;
      if (!case_stim[cycle][48] || cycle + TRAFFIC_LATENCY >= case_cycles)
        continue;
      got = case_got[cycle + TRAFFIC_LATENCY];
      decisions += 8;
      if (!got[48])
        wrong += 8;
      else
        wrong += $countones(soft_signs(got[47:0]) ^ case_tx[cycle][7:0]);
    end
    return wrong;
  endfunction

  function automatic int last_valid_cycle();
    int last;
    last = 0;
    for (int cycle = 0; cycle < case_cycles; cycle++)
      if (case_stim[cycle][48])
        last = cycle;
    return last;
  endfunction

  function automatic int steady_start();
    int start;
    start = case_cycles / 3;
    if (after_last_reset() + 400 > start)
      start = after_last_reset() + 400;
    return start;
  endfunction

  // the decision error rate of a noisy case stays below one in a thousand
  task automatic check_steady_decisions();
    int start;
    int stop;
    int decisions;
    int wrong;
    start = steady_start();
    stop = last_valid_cycle() + 1;
    wrong = decision_errors(start, stop, decisions);
    if (decisions == 0 || wrong * 1000 > decisions)
      fail($sformatf("%s: %0d of %0d hard decisions differ from the transmitted ones in cycles %0d to %0d",
                     case_name, wrong, decisions, start, stop - 1));
    else
      $display("case %s: %0d of %0d hard decisions differ in the steady part", case_name, wrong, decisions);
  endtask

  // The k-th output pair with soft_frame high must carry the transmitted signs
  // of the k-th input pair with sample_frame high. Only cases whose steady
  // decisions equal the transmitted ones can use this.
  task automatic check_frame_markers();
    int start;
    int stop;
    int marked_in [$];
    int marked_out [$];
    int wrong;
    start = steady_start();
    stop = last_valid_cycle() + 1;
    for (int cycle = start; cycle < stop; cycle++)
      if (case_stim[cycle][48] && case_stim[cycle][49])
        marked_in.push_back(cycle);
    for (int cycle = start + TRAFFIC_LATENCY; cycle < stop + TRAFFIC_LATENCY && cycle < case_cycles; cycle++)
      if (case_got[cycle][49])
        marked_out.push_back(cycle);
    if (marked_in.size() == 0) begin
      fail($sformatf("%s: no frame marker in cycles %0d to %0d", case_name, start, stop - 1));
      return;
    end
    if (marked_out.size() != marked_in.size())
      fail($sformatf("%s: %0d frame markers in, %0d out in the steady part", case_name, marked_in.size(),
                     marked_out.size()));

    wrong = 0;
    for (int index = 0; index < marked_in.size() && index < marked_out.size(); index++) begin
      logic [49:0] got;
      got = case_got[marked_out[index]];
      if (!got[48] || soft_signs(got[47:0]) != case_tx[marked_in[index]][7:0]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: frame marker %0d left in cycle %0d with valid %b signs %02h, its pair (cycle %0d) sent %02h",
                         case_name, index, marked_out[index], got[48], soft_signs(got[47:0]), marked_in[index],
                         case_tx[marked_in[index]][7:0]));
      end
    end
    if (wrong == 0 && marked_out.size() == marked_in.size())
      $display("case %s: %0d frame markers carry the decisions of their own pairs", case_name, marked_in.size());
  endtask

  // sign bits {Q, I} are set when negative, and a quarter turn takes (I, Q) to (-Q, I)
  function automatic logic [1:0] quarter_turns(logic [1:0] signs, int turns);
    logic [1:0] turned;
    turned = signs;
    for (int step = 0; step < turns; step++)
      turned = {turned[0], ~turned[1]};
    return turned;
  endfunction

  // In the last third of the valid pairs each output must follow one
  // transmitted polarization up to a quarter turn, and the two outputs must
  // follow different ones.
  task automatic check_separated_outputs();
    int total;
    int seen;
    int first;
    total = 0;
    for (int cycle = 0; cycle < case_cycles; cycle++)
      if (case_stim[cycle][48])
        total++;
    seen = 0;
    first = case_cycles;
    for (int cycle = 0; cycle + TRAFFIC_LATENCY < case_cycles; cycle++) begin
      if (!case_stim[cycle][48])
        continue;
      seen++;
      if (seen > total - total / 3) begin
        first = cycle;
        break;
      end
    end
    check_separated_window(first, case_cycles, 1);
  endtask

  // the pairs driven in [start, stop), with fewer than per_mille wrong decisions on each output
  task automatic check_separated_window(input int start, input int stop, input int per_mille);
    int first;
    int decisions;
    int wrong [2][2][4];
    int best_source [2];
    int best_turns [2];
    int best_wrong [2];
    first = -1;
    decisions = 0;
    for (int out = 0; out < 2; out++)
      for (int source = 0; source < 2; source++)
        for (int turns = 0; turns < 4; turns++)
          wrong[out][source][turns] = 0;
    for (int cycle = start; cycle < stop && cycle + TRAFFIC_LATENCY < case_cycles; cycle++) begin
      logic [49:0] got;
      logic [7:0] signs;
      if (!case_stim[cycle][48])
        continue;
      if (first < 0)
        first = cycle;
      got = case_got[cycle + TRAFFIC_LATENCY];
      signs = soft_signs(got[47:0]);
      decisions += 4;
      for (int slot = 0; slot < 2; slot++)
        for (int out = 0; out < 2; out++)
          for (int source = 0; source < 2; source++)
            for (int turns = 0; turns < 4; turns++)
              wrong[out][source][turns] += got[48]
                  ? $countones(signs[4 * slot + 2 * out +: 2]
                               ^ quarter_turns(case_tx[cycle][4 * slot + 2 * source +: 2], turns))
                  : 2;
    end
    if (decisions == 0) begin
      fail($sformatf("%s: no valid pair in cycles %0d to %0d", case_name, start, stop - 1));
      return;
    end

    for (int out = 0; out < 2; out++) begin
      best_wrong[out] = decisions + 1;
      for (int source = 0; source < 2; source++)
        for (int turns = 0; turns < 4; turns++)
          if (wrong[out][source][turns] < best_wrong[out]) begin
            best_wrong[out] = wrong[out][source][turns];
            best_source[out] = source;
            best_turns[out] = turns;
          end
      $display("case %s: output %s follows transmitted %s turned by %0d quarter turns, %0d of %0d decisions wrong from cycle %0d",
               case_name, out ? "Y" : "X", best_source[out] ? "Y" : "X", best_turns[out], best_wrong[out],
               decisions, first);
      if (best_wrong[out] * 1000 >= decisions * per_mille)
        fail($sformatf("%s: output %s follows no transmitted polarization, best %0d of %0d decisions wrong",
                       case_name, out ? "Y" : "X", best_wrong[out], decisions));
    end
    if (best_source[0] == best_source[1])
      fail($sformatf("%s: both outputs follow transmitted %s from cycle %0d", case_name,
                     best_source[0] ? "Y" : "X", first));
  endtask

  // expected STATUS after a case, from its configuration and stimulus
  task automatic check_case_status(input bit capture_done);
    logic [31:0] expected;
    int pairs;
    pairs = 0;
    for (int cycle = after_last_reset(); cycle < case_cycles; cycle++)
      if (case_stim[cycle][48])
        pairs++;
    if (pairs > 65535)
      pairs = 65535;
    expected = 32'(pairs) << 16;
    if (case_cfg[0][0] || pairs >= int'(case_cfg[1][15:0]))
      expected |= STATUS_DD_MODE;
    if (capture_done)
      expected |= STATUS_CAPTURE_DONE;
    wait_mirror();
    check_register(REG_STATUS, expected, {case_name, " status after the case"});
  endtask

  // runs one case from its files
  task automatic traffic_case(input string name);
    load_case(name, 1'b0);
    if (case_cycles == 0)
      return;
    prepare_case();
    run_traffic();
    check_case_status(1'b0);
  endtask

  // workload
  task automatic test_workload();
    int first;
    int last;
    int valid;
    power_up();
    traffic_case("workload");
    if (case_cycles == 0)
      return;
    check_steady_decisions();
    check_frame_markers();
    first = -1;
    last = -1;
    valid = 0;
    for (int cycle = 0; cycle < case_cycles; cycle++)
      if (case_got[cycle][48]) begin
        if (first < 0)
          first = cycle;
        last = cycle;
        valid++;
      end
    if (first < 0) begin
      fail("workload: no valid soft output");
      return;
    end
    $display("FIGURE symbols_per_cycle %0.4f", 2.0 * valid / (last - first + 1));
    $display("FIGURE cycles %0d", case_cycles);
  endtask

  task automatic test_acquire();
    power_up();
    traffic_case("acquire");
  endtask

  // sample_frame is also driven high in every cycle without a valid pair, where it must be ignored
  task automatic test_gaps();
    power_up();
    frame_in_gaps = 1'b1;
    traffic_case("gaps");
    frame_in_gaps = 1'b0;
    if (case_cycles == 0)
      return;
    check_steady_decisions();
    check_frame_markers();
  endtask

  task automatic test_rotation();
    power_up();
    traffic_case("rotation");
    if (case_cycles > 0)
      check_separated_outputs();
  endtask

  // Acquisitions from the reset configuration, the later one of each case
  // after a core reset of four cycles in mid-traffic. The last pairs before
  // each reset and at the end must be on separate polarizations. The pairs
  // of the last 20 cycles before a reset are lost in it and are left out.
  localparam int SEPARATION_PAIRS = 1000;

  task automatic check_acquisitions();
    int ends [$];
    int last;
    last = last_valid_cycle();
    for (int cycle = 1; cycle <= last; cycle++)
      if (!case_stim[cycle][50] && case_stim[cycle - 1][50])
        ends.push_back(cycle - TRAFFIC_LATENCY);
    ends.push_back(last + 1);
    foreach (ends[index]) begin
      int start;
      int pairs;
      start = ends[index];
      pairs = 0;
      while (start > 0 && pairs < SEPARATION_PAIRS) begin
        start--;
        if (case_stim[start][48])
          pairs++;
      end
      check_separated_window(start, ends[index], 10);
    end
  endtask

  task automatic test_rotation_reset();
    string names [4];
    names = '{"rotation_reset_a", "rotation_reset_b", "rotation_reset_c", "rotation_reset_d"};
    power_up();
    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL before the acquisitions");
    check_register(REG_SWITCH_COUNT, SWITCH_COUNT_RESET, "SWITCH_COUNT before the acquisitions");
    foreach (names[index]) begin
      load_case(names[index], 1'b0);
      if (case_cycles == 0)
        return;
      if (case_cfg[0][31:0] != CONTROL_RESET || case_cfg[1][31:0] != SWITCH_COUNT_RESET
          || case_cfg[2][31:0] != WEIGHTS_RESET || case_cfg[3][31:0] != CMA_RADIUS_RESET
          || case_cfg[4][31:0] != DD_AMPLITUDE_RESET || case_cfg[6][0] || case_cfg[7][0])
        fail($sformatf("%s.cfg is not the default configuration", names[index]));
      core_reset_pulse();
      run_traffic();
      check_case_status(1'b0);
      check_acquisitions();
    end
  endtask

  // A change of mu reaches the core at an edge that the testbench does not
  // know, so the case holds the tap set of every edge in the window, and the
  // responses are compared only up to the first cycle that any of them moves.
  localparam int CHANGE_SETS = 256;

  logic [63:0] change_file [4 + 8 * CHANGE_SETS];

  task automatic test_mu_change();
    string names [4];
    names = '{"mu_change_a", "mu_change_b", "mu_change_c", "mu_change_d"};
    power_up();
    foreach (names[index]) begin
      logic [31:0] control;
      int write_cycle;
      int sets;
      logic [255:0] stored;
      int match;
      load_case(names[index], 1'b0);
      if (case_cycles == 0)
        return;
      for (int line = 0; line < 4 + 8 * CHANGE_SETS; line++)
        change_file[line] = '1;
      $readmemh({"tests/cases/", names[index], ".mu"}, change_file);
      control = change_file[0][31:0];
      write_cycle = int'(change_file[1][31:0]);
      sets = int'(change_file[3][31:0]);
      if (change_file[0][63:32] != 0 || sets == 0 || sets > CHANGE_SETS
          || change_file[3 + 8 * sets][63:32] != 0) begin
        fail($sformatf("tests/cases/%s.mu is missing or short", names[index]));
        return;
      end

      prepare_case();
      compare_cycles = int'(change_file[2][31:0]);

      // the write starts in the first management cycle after the write cycle is driven
      fork
        run_traffic();
        begin
          wait (traffic_running);
          while (traffic_cycle < write_cycle)
            @(posedge core_clk);
          reg_write(REG_CONTROL, control);
        end
      join
      compare_cycles = MAX_CYCLES;
      check_register(REG_CONTROL, control, {names[index], " CONTROL after the change"});

      // slot 0 against every candidate
      store_slot(0);
      for (int lane = 0; lane < 8; lane++) begin
        logic [31:0] data;
        bit refused;
        memory_read(MEMORY_TAP_STORE, lane, 0, data, refused);
        if (refused)
          fail($sformatf("%s: read of slot 0 lane %0d refused", names[index], lane));
        stored[32 * lane +: 32] = data;
      end
      match = -1;
      for (int candidate = 0; candidate < sets && match < 0; candidate++) begin
        logic [255:0] expected;
        for (int lane = 0; lane < 8; lane++)
          expected[32 * lane +: 32] = change_file[4 + 8 * candidate + lane][31:0];
        if (stored == expected)
          match = candidate;
      end
      if (match < 0)
        fail($sformatf("%s: slot 0 reads %h, which no landing of CONTROL %h between two pairs gives",
                       names[index], stored, control));
      else
        $display("case %s: slot 0 holds tap set %0d of %0d", names[index], match, sets);
    end
  endtask

  // noiseless segments at fixed phases sit on the diagonals with the transmitted signs
  task automatic test_phases();
    int checked;
    int wrong;
    power_up();
    traffic_case("phases");
    if (case_cycles == 0)
      return;
    checked = 0;
    wrong = 0;
    for (int cycle = 0; cycle + TRAFFIC_LATENCY < case_cycles; cycle++) begin
      logic [49:0] got;
      bit bad;
      if (!case_stim[cycle][48] || cycle % PHASE_SEGMENT < PHASE_SETTLE
          || cycle % PHASE_SEGMENT >= PHASE_SEGMENT - PHASE_TAIL)
        continue;
      got = case_got[cycle + TRAFFIC_LATENCY];
      bad = !got[48] || soft_signs(got[47:0]) != case_tx[cycle][7:0];
      for (int symbol = 0; symbol < 4; symbol++) begin
        logic signed [5:0] i_value;
        logic signed [5:0] q_value;
        i_value = got[12 * symbol +: 6];
        q_value = got[12 * symbol + 6 +: 6];
        if ((i_value < 0 ? -i_value : i_value) != (q_value < 0 ? -q_value : q_value))
          bad = 1'b1;
      end
      checked++;
      if (bad) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("phases cycle %0d: soft data %012h is off the diagonals or has signs other than %02h",
                         cycle + TRAFFIC_LATENCY, got[47:0], case_tx[cycle][7:0]));
      end
    end
    if (checked == 0 || wrong > 0)
      fail($sformatf("phases: %0d of %0d steady pairs off the diagonals", wrong, checked));
    else
      $display("case phases: %0d steady pairs on the diagonals with the transmitted signs", checked);

    // every window sum on the imaginary axis
    traffic_case("axis");
  endtask

  // reads of known registers back to back while the case runs
  task automatic forward_during_traffic(input logic [31:0] control, input logic [31:0] weights,
                                        output int sent, output int first_cycle, output int last_cycle);
    logic [15:0] addresses [4];
    logic [31:0] values [4];
    addresses = '{REG_ID, REG_CONTROL, REG_WEIGHTS, REG_STATUS};
    values = '{ID_VALUE, control, weights, 32'h0};
    sent = 0;
    first_cycle = traffic_cycle;
    last_cycle = traffic_cycle;
    while (traffic_running) begin
      int unsigned start;
      int kind;
      kind = sent % 4;
      mgmt_send(packet_of(8'h00, OP_READ, addresses[kind], 32'hA5A5_A5A5), 1, addresses[kind] != REG_STATUS,
                values[kind], start);
      sent++;
      last_cycle = traffic_cycle;
    end
    mgmt_idle(1);
  endtask

  task automatic test_core_reset();
    int sent;
    int first_cycle;
    int last_cycle;
    int reset_first;
    int reset_last;
    power_up();
    load_case("core_reset", 1'b0);
    if (case_cycles == 0)
      return;
    prepare_case();
    sent = 0;
    first_cycle = 0;
    last_cycle = 0;
    fork
      run_traffic();
      begin
        wait (traffic_running);
        forward_during_traffic(case_cfg[0][31:0], case_cfg[2][31:0], sent, first_cycle, last_cycle);
      end
    join
    repeat (MGMT_LATENCY + 10)
      mgmt_next();
    reset_first = -1;
    reset_last = -1;
    for (int cycle = 0; cycle < case_cycles; cycle++)
      if (!case_stim[cycle][50]) begin
        if (reset_first < 0)
          reset_first = cycle;
        reset_last = cycle;
      end
    if (reset_first < 0)
      fail("core_reset: the stimulus has no core reset");
    else if (reset_first <= first_cycle || reset_last + 3 >= last_cycle)
      fail($sformatf("core_reset: packets ran from cycle %0d to %0d, the reset from %0d to %0d",
                     first_cycle, last_cycle, reset_first, reset_last));
    $display("case core_reset: %0d packets forwarded back to back from cycle %0d to %0d, over the core reset",
             sent, first_cycle, last_cycle);
    check_case_status(1'b0);
    check_steady_decisions();
    check_frame_markers();
  endtask

  // capture memories through MEM_REQUEST and MEM_DATA
  function automatic int line_memory(int line);
    return line / CAPTURE_WORDS < 4 ? line / CAPTURE_WORDS : MEMORY_TRACE;
  endfunction

  function automatic int line_lane(int line);
    return line / CAPTURE_WORDS < 4 ? 0 : line / CAPTURE_WORDS - 4;
  endfunction

  // each word is a request, a STATUS read and a MEM_DATA read back to back, and a
  // word whose request was refused or still busy at the STATUS read is read again
  task automatic read_capture_back();
    int unsigned starts [3];
    int unsigned previous [3];
    int wrong;
    int retried;
    wrong = 0;
    retried = 0;
    for (int line = 0; line <= 6 * CAPTURE_WORDS; line++) begin
      if (line < 6 * CAPTURE_WORDS) begin
        mgmt_send(packet_of(8'h00, OP_WRITE, REG_MEM_REQUEST,
                            memory_request(line_memory(line), line_lane(line), line % CAPTURE_WORDS)),
                  2, 1'b0, '0, starts[0]);
        mgmt_send(packet_of(8'h00, OP_READ, REG_STATUS, '0), 1, 1'b0, '0, starts[1]);
        mgmt_send(packet_of(8'h00, OP_READ, REG_MEM_DATA, '0), 1, 1'b0, '0, starts[2]);
      end else begin
        bit done;
        logic [31:0] data;
        mgmt_idle(1);
        mgmt_collect(previous[2], done, data);
      end
      if (line > 0) begin
        int previous_line;
        bit request_done;
        bit done;
        logic [31:0] status;
        logic [31:0] data;
        previous_line = line - 1;
        mgmt_result(previous[0], request_done, status);
        mgmt_result(previous[1], done, status);
        mgmt_result(previous[2], done, data);
        if (!request_done || status[3] || status[4]) begin
          bit refused;
          retried++;
          memory_read(line_memory(previous_line), line_lane(previous_line), previous_line % CAPTURE_WORDS, data, refused);
          if (refused)
            fail($sformatf("capture readback: read of memory %0d lane %0d word %0d refused",
                           line_memory(previous_line), line_lane(previous_line), previous_line % CAPTURE_WORDS));
        end
        if (data !== case_cap[previous_line][31:0]) begin
          wrong++;
          if (wrong <= 12)
            fail($sformatf("capture readback: memory %0d lane %0d word %0d reads %h, expected %h",
                           line_memory(previous_line), line_lane(previous_line), previous_line % CAPTURE_WORDS, data,
                           case_cap[previous_line][31:0]));
        end
      end
      previous = starts;
    end
    if (wrong > 0)
      fail($sformatf("capture readback: %0d of %0d words differ", wrong, 6 * CAPTURE_WORDS));
    else
      $display("case capture: %0d captured words read back, %0d of them again after a busy STATUS",
               6 * CAPTURE_WORDS, retried);
  endtask

  // a read of a capture memory while a capture is armed is refused, by the packet or by the core
  task automatic check_refused_capture_read(input string what);
    logic [31:0] old_data;
    logic [31:0] new_data;
    logic [31:0] status;
    logic [31:0] result;
    bit done;
    reg_read(REG_MEM_DATA, old_data);
    mgmt_access(8'h00, OP_WRITE, REG_MEM_REQUEST, memory_request(0, 0, 0), 2, done, result);
    if (done) begin
      wait_status(STATUS_READ_BUSY, 32'h0, what, status);
      if (!status[4])
        fail($sformatf("%s: a read of u_cap_pre_x was not refused (STATUS %h)", what, status));
    end
    reg_read(REG_MEM_DATA, new_data);
    if (new_data !== old_data)
      fail($sformatf("%s: MEM_DATA changed from %h to %h", what, old_data, new_data));
  endtask

  task automatic test_capture();
    logic [31:0] status;
    power_up();
    load_case("capture", 1'b1);
    if (case_cycles == 0)
      return;
    prepare_case();
    fork
      run_traffic();
      begin
        wait (traffic_running);
        wait_status(STATUS_CAPTURE_DONE | STATUS_CAPTURE_BUSY, STATUS_CAPTURE_DONE, "first capture", status);
        reg_write(REG_CAPTURE, 32'h1);
        wait_status(STATUS_CAPTURE_DONE | STATUS_CAPTURE_BUSY, STATUS_CAPTURE_BUSY, "second arm", status);
        check_refused_capture_read("read while armed");
        reg_read(REG_STATUS, status);
        if (!status[1])
          fail($sformatf("the second capture ended before the refused read was checked (traffic cycle %0d)",
                         traffic_cycle));
        wait_status(STATUS_CAPTURE_DONE | STATUS_CAPTURE_BUSY, STATUS_CAPTURE_DONE, "second capture", status);
      end
    join
    check_frame_markers();
    read_capture_back();
    check_case_status(1'b1);
  endtask

  // tap sets
  function automatic logic [255:0] reset_tap_set();
    logic [255:0] word;
    logic [15:0] one;
    int width;
    int centre;
    width = TAPS == 2 ? 16 : TAPS == 3 ? 10 : 8;
    centre = (TAPS - 1) / 2;
    one = 16'd16384;
    word = '0;
    for (int filter = 0; filter < 4; filter += 3)
      for (int bit_index = 0; bit_index < width; bit_index++)
        word[width * 2 * (TAPS * filter + centre) + bit_index] = one[16 - width + bit_index];
    return word;
  endfunction

  task automatic check_tap_slot(input int slot, input logic [255:0] expected, input string what);
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] data;
      bit refused;
      memory_read(MEMORY_TAP_STORE, lane, slot, data, refused);
      if (refused)
        fail($sformatf("%s: read of slot %0d lane %0d refused", what, slot, lane));
      else if (data !== expected[32 * lane +: 32])
        fail($sformatf("%s: slot %0d lane %0d reads %h, expected %h", what, slot, lane, data,
                       expected[32 * lane +: 32]));
    end
  endtask

  function automatic logic [255:0] case_tap_set();
    logic [255:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[32 * lane +: 32] = case_taps[lane][31:0];
    return word;
  endfunction

  // Requests written while core_clk is held low stay busy, and a second one of
  // each kind is refused. Packets keep their latency because no read waits
  // for the core.
  task automatic requests_without_core_clock(input logic [255:0] stored_set);
    logic [31:0] old_data;
    logic [31:0] request;
    logic [31:0] command;
    logic [31:0] status;
    request = memory_request(MEMORY_TAP_STORE, 1, TAP_SLOT);
    command = 32'h2 | (32'(TAP_SLOT) << 2);
    reg_read(REG_MEM_DATA, old_data);
    core_next();
    core_clock_held = 1'b1;

    reg_write(REG_MEM_REQUEST, request);
    reg_write(REG_TAP_COMMAND, command);
    reg_read(REG_STATUS, status);
    if (!status[3] || !status[5])
      fail($sformatf("STATUS %h with core_clk stopped, expected read_busy and command_busy", status));
    expect_refused(OP_WRITE, REG_MEM_REQUEST, memory_request(MEMORY_TAP_STORE, 2, TAP_SLOT + 1),
                   "second memory request while the first is busy");
    expect_refused(OP_WRITE, REG_TAP_COMMAND, 32'h1 | (32'(TAP_SLOT + 1) << 2),
                   "second tap command while the first is busy");
    check_register(REG_MEM_REQUEST, request, "MEM_REQUEST after a refused request");
    check_register(REG_TAP_COMMAND, command, "TAP_COMMAND after a refused command");
    check_register(REG_MEM_DATA, old_data, "MEM_DATA with core_clk stopped");
    reg_read(REG_STATUS, status);
    if (!status[3] || !status[5])
      fail($sformatf("STATUS %h later with core_clk stopped, expected read_busy and command_busy", status));

    // both requests finish once the clock runs
    core_clock_held = 1'b0;
    wait_status(STATUS_READ_BUSY | STATUS_READ_REFUSED | STATUS_COMMAND_BUSY, 32'h0,
                "requests after core_clk restarts", status);
    check_register(REG_MEM_DATA, stored_set[32 +: 32], "MEM_DATA after core_clk restarts");
    store_slot(TAP_SLOT + 2);
    check_tap_slot(TAP_SLOT + 2, stored_set, "restore written with core_clk stopped");
  endtask

  task automatic test_taps();
    logic [255:0] taps_a_set;
    power_up();
    traffic_case("taps_a");
    if (case_cycles == 0)
      return;
    check_frame_markers();
    store_slot(TAP_SLOT);
    taps_a_set = case_tap_set();
    check_tap_slot(TAP_SLOT, taps_a_set, "taps_a store");

    // prepare_case resets the core, sets freeze and restores the slot
    traffic_case("taps_b");
    if (case_cycles == 0)
      return;
    check_frame_markers();

    // freeze is set before the core reset, so the reset reaches gated accumulators
    load_case("taps_c", 1'b0);
    if (case_cycles == 0)
      return;
    if (!case_cfg[0][1])
      fail("taps_c does not set freeze");
    reg_write(REG_CONTROL, case_cfg[0][31:0]);
    wait_configuration();
    prepare_case();
    run_traffic();
    check_case_status(1'b0);
    check_frame_markers();
    store_slot(TAP_SLOT + 1);
    check_tap_slot(TAP_SLOT + 1, case_tap_set(), "taps_c store");
    if (case_tap_set() == taps_a_set)
      fail("taps_a and taps_c end on the same taps");

    // freeze is still set, so the restored taps stay put
    requests_without_core_clock(taps_a_set);
  endtask

  // model's packet sequence, compared cycle by cycle
  logic [15:0] packet_stim [MAX_CYCLES];
  logic [15:0] packet_resp [MAX_CYCLES];

  // the packet file may read tap-store words that nothing has written, so the reset
  // taps are stored there first and the registers are reset again
  task automatic prime_requested_slots(input int cycles);
    logic [63:0] bytes;
    int count;
    int primed;
    bytes = '0;
    count = 0;
    primed = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (!packet_stim[cycle][8]) begin
        count = 0;
        continue;
      end
      bytes = {bytes[55:0], packet_stim[cycle][7:0]};
      count++;
      if (packet_stim[cycle][9]) begin
        if (count == 8 && bytes[63:56] == 8'h00 && bytes[55:48] == OP_WRITE && bytes[47:32] == REG_MEM_REQUEST
            && bytes[22:20] == 3'(MEMORY_TAP_STORE)) begin
          store_slot(int'(bytes[15:8]) % 64);
          primed++;
        end
        count = 0;
      end
    end
    if (primed > 0) begin
      mgmt_reset_pulse();
      wait_mirror();
    end
  endtask

  task automatic run_packet_file();
    int cycles;
    int mismatches;
    for (int index = 0; index < MAX_CYCLES; index++) begin
      packet_stim[index] = '1;
      packet_resp[index] = '1;
    end
    $readmemh("tests/cases/mgmt_packets.stim", packet_stim);
    $readmemh("tests/cases/mgmt_packets.resp", packet_resp);
    cycles = 0;
    while (cycles < MAX_CYCLES && packet_stim[cycles][15:10] == 0)
      cycles++;
    if (cycles == 0 || packet_resp[cycles - 1][15:10] != 0) begin
      fail("tests/cases/mgmt_packets.stim or .resp is missing or short");
      return;
    end
    prime_requested_slots(cycles);
    mismatches = 0;
    mgmt_check = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [9:0] got;
      mgmt_next();
      got = {mgmt_out_last, mgmt_out_valid, mgmt_out_data};
      if (got !== packet_resp[cycle][9:0]) begin
        mismatches++;
        if (mismatches <= 12)
          fail($sformatf("mgmt_packets cycle %0d: out last,valid,data %03h, expected %03h", cycle, got,
                         packet_resp[cycle][9:0]));
      end
      mgmt_in_last = packet_stim[cycle][9];
      mgmt_in_valid = packet_stim[cycle][8];
      mgmt_in_data = packet_stim[cycle][7:0];
    end
    mgmt_idle(1);
    mgmt_check = 1'b1;
    mgmt_idle(MGMT_LATENCY + 8);
    if (mismatches > 0)
      fail($sformatf("mgmt_packets: %0d of %0d cycles differ", mismatches, cycles));
    else
      $display("case mgmt_packets: %0d cycles match the response", cycles);
  endtask

  task automatic mgmt_reset_pulse();
    mgmt_next();
    mgmt_rst_n = 1'b0;
    repeat (3)
      mgmt_next();
    mgmt_rst_n = 1'b1;
    mgmt_next();
  endtask

  task automatic check_reset_values(input string what);
    check_register(REG_ID, ID_VALUE, what);
    check_register(REG_CONTROL, CONTROL_RESET, what);
    check_register(REG_SWITCH_COUNT, SWITCH_COUNT_RESET, what);
    check_register(REG_WEIGHTS, WEIGHTS_RESET, what);
    check_register(REG_CMA_RADIUS, CMA_RADIUS_RESET, what);
    check_register(REG_DD_AMPLITUDE, DD_AMPLITUDE_RESET, what);
    check_register(REG_CAPTURE, 32'h0, what);
    check_register(REG_TAP_COMMAND, 32'h0, what);
    check_register(REG_MEM_REQUEST, 32'h0, what);
    check_register(REG_MEM_DATA, 32'h0, what);
  endtask

  task automatic check_dd_mode(input bit expected, input string what);
    logic [31:0] status;
    wait_configuration();
    wait_mirror();
    reg_read(REG_STATUS, status);
    if (status[0] !== expected)
      fail($sformatf("%s: STATUS %h, dd_mode should be %0d", what, status, expected));
  endtask

  // MEM_REQUEST with a memory or lane that does not exist
  task automatic check_bad_request(input int memory, input int lane, input logic [31:0] data_before);
    logic [31:0] request_before;
    logic [31:0] request_after;
    logic [31:0] result;
    logic [31:0] status;
    logic [31:0] value;
    bit done;
    reg_read(REG_MEM_REQUEST, request_before);
    mgmt_access(8'h00, OP_WRITE, REG_MEM_REQUEST, memory_request(memory, lane, 3), 2, done, result);
    if (done) begin
      wait_status(STATUS_READ_BUSY, 32'h0, "bad request", status);
      if (!status[4])
        fail($sformatf("request of memory %0d lane %0d was neither refused nor failed", memory, lane));
    end else begin
      reg_read(REG_MEM_REQUEST, request_after);
      if (request_after !== request_before)
        fail($sformatf("refused request of memory %0d lane %0d changed MEM_REQUEST to %h", memory, lane,
                       request_after));
    end
    reg_read(REG_MEM_DATA, value);
    if (value !== data_before)
      fail($sformatf("request of memory %0d lane %0d changed MEM_DATA to %h", memory, lane, value));
  endtask

  task automatic test_mgmt();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] lane_value;
    logic [15:0] unmapped [10];
    logic [7:0] opcodes [6];
    logic [7:0] hops [5];
    bit done;
    bit refused;
    int unsigned starts [6];
    int outcomes [3];

    power_up();
    run_packet_file();

    // reset values
    mgmt_reset_pulse();
    wait_mirror();
    check_reset_values("reset value");
    check_register(REG_STATUS, 32'h0, "reset value");

    // readback, unused bits read as zero
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_write(REG_SWITCH_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_WEIGHTS, 32'hFFFF_FFFF);
    reg_write(REG_CMA_RADIUS, 32'hFFFF_FFFF);
    reg_write(REG_DD_AMPLITUDE, 32'hFFFF_FFFF);
    check_register(REG_CONTROL, 32'h0000_003F, "readback");
    check_register(REG_SWITCH_COUNT, 32'h0000_FFFF, "readback");
    check_register(REG_WEIGHTS, 32'h000F_FFFF, "readback");
    check_register(REG_CMA_RADIUS, 32'h0000_FFFF, "readback");
    check_register(REG_DD_AMPLITUDE, 32'h0000_003F, "readback");
    reg_write(REG_CONTROL, 32'h5A5A_5A52);
    reg_write(REG_SWITCH_COUNT, 32'hA5A5_1234);
    reg_write(REG_WEIGHTS, 32'h5A5A_5A5A);
    reg_write(REG_CMA_RADIUS, 32'h1234_A5A5);
    reg_write(REG_DD_AMPLITUDE, 32'hFFFF_FF15);
    check_register(REG_CONTROL, 32'h0000_0012, "readback");
    check_register(REG_SWITCH_COUNT, 32'h0000_1234, "readback");
    check_register(REG_WEIGHTS, 32'h000A_5A5A, "readback");
    check_register(REG_CMA_RADIUS, 32'h0000_A5A5, "readback");
    check_register(REG_DD_AMPLITUDE, 32'h0000_0015, "readback");

    // configuration reaches the core, seen through dd_mode
    check_dd_mode(1'b0, "switch count 0x1234 without force_dd");
    reg_write(REG_CONTROL, 32'h0000_0013);
    check_dd_mode(1'b1, "force_dd");
    reg_write(REG_CONTROL, 32'h0000_0012);
    reg_write(REG_SWITCH_COUNT, 32'h0000_0000);
    check_dd_mode(1'b1, "switch count 0");
    reg_write(REG_CONTROL, CONTROL_RESET);
    reg_write(REG_SWITCH_COUNT, SWITCH_COUNT_RESET);
    reg_write(REG_WEIGHTS, WEIGHTS_RESET);
    reg_write(REG_CMA_RADIUS, CMA_RADIUS_RESET);
    reg_write(REG_DD_AMPLITUDE, DD_AMPLITUDE_RESET);
    check_dd_mode(1'b0, "defaults");

    // tap commands, a store of the reset taps and its readback
    reg_write(REG_TAP_COMMAND, 32'hFFFF_FF00 | 32'h1 | (32'd63 << 2));
    check_register(REG_TAP_COMMAND, 32'h0000_00FD, "TAP_COMMAND readback");
    wait_status(STATUS_COMMAND_BUSY, 32'h0, "store", status);
    expect_refused(OP_WRITE, REG_TAP_COMMAND, 32'h0000_0010, "tap operation 0");
    expect_refused(OP_WRITE, REG_TAP_COMMAND, 32'h0000_0013, "tap operation 3");
    check_register(REG_TAP_COMMAND, 32'h0000_00FD, "TAP_COMMAND after refused operations");
    check_tap_slot(63, reset_tap_set(), "reset taps in slot 63");

    // memory requests
    lane_value = reset_tap_set()[6 * 32 +: 32];
    reg_write(REG_MEM_REQUEST, 32'hFF88_00FF | memory_request(MEMORY_TAP_STORE, 6, 63));
    check_register(REG_MEM_REQUEST, memory_request(MEMORY_TAP_STORE, 6, 63), "MEM_REQUEST readback");
    wait_status(STATUS_READ_BUSY | STATUS_READ_REFUSED, 32'h0, "tap store read", status);
    check_register(REG_MEM_DATA, lane_value, "tap store read");
    check_bad_request(6, 0, lane_value);
    check_bad_request(7, 0, lane_value);
    check_bad_request(0, 1, lane_value);
    check_bad_request(3, 2, lane_value);
    check_bad_request(MEMORY_TRACE, 2, lane_value);

    // read-only and write-only registers
    expect_refused(OP_WRITE, REG_ID, 32'h0, "write of ID");
    expect_refused(OP_WRITE, REG_MEM_DATA, 32'h1234_5678, "write of MEM_DATA");
    expect_refused(OP_WRITE, REG_STATUS, 32'hFFFF_FFFF, "write of STATUS");
    check_register(REG_ID, ID_VALUE, "ID after a write");
    check_register(REG_CAPTURE, 32'h0, "CAPTURE reads as 0");

    // unmapped addresses
    unmapped = '{16'h002C, 16'h0030, 16'h003C, 16'h0040, 16'h0104, 16'h1004, 16'h8004, 16'hFFFC,
                 16'h0006, 16'h0001};
    foreach (unmapped[index]) begin
      expect_refused(OP_READ, unmapped[index], 32'hC0DE_0000 | index, "unmapped read");
      expect_refused(OP_WRITE, unmapped[index], 32'h0000_0037, "unmapped write");
    end
    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after unmapped writes");

    // other opcodes, and a done bit that is already set
    opcodes = '{8'h00, 8'h03, 8'h7F, 8'h41, 8'h42, 8'h82};
    foreach (opcodes[index])
      expect_refused(opcodes[index], REG_CONTROL, 32'h0000_0037, "other opcode");
    expect_refused(8'h81, REG_ID, 32'h1357_9BDF, "read with done set");
    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after other opcodes");
    hops = '{8'h01, 8'h02, 8'h7F, 8'h80, 8'hFF};

    // hop counts, forwarded with a decrement and executed at zero only
    foreach (hops[index]) begin
      logic [31:0] result;
      mgmt_access(hops[index], OP_WRITE, REG_SWITCH_COUNT, 32'h0000_4321, 0, done, result);
      mgmt_access(hops[index], OP_READ, REG_ID, 32'h2468_ACE0, 0, done, result);
    end
    check_register(REG_SWITCH_COUNT, SWITCH_COUNT_RESET, "SWITCH_COUNT after packets for other tiles");

    // back-to-back packets keep their fixed latency
    mgmt_send(packet_of(8'h00, OP_WRITE, REG_SWITCH_COUNT, 32'h0000_1111), 1, 1'b0, '0, starts[0]);
    mgmt_send(packet_of(8'h00, OP_READ, REG_SWITCH_COUNT, 32'h0), 1, 1'b1, 32'h0000_1111, starts[1]);
    mgmt_send(packet_of(8'h00, OP_WRITE, REG_WEIGHTS, 32'h0001_2345), 1, 1'b0, '0, starts[2]);
    mgmt_send(packet_of(8'h02, OP_WRITE, REG_CONTROL, 32'h0000_0001), 0, 1'b0, '0, starts[3]);
    mgmt_send(packet_of(8'h00, OP_READ, REG_WEIGHTS, 32'hFFFF_FFFF), 1, 1'b1, 32'h0001_2345, starts[4]);
    mgmt_send(packet_of(8'h00, OP_READ, REG_ID, 32'h0), 1, 1'b1, ID_VALUE, starts[5]);
    for (int index = 1; index < 6; index++)
      if (starts[index] != starts[index - 1] + 8)
        fail("back-to-back packets were not sent back to back");
    mgmt_idle(1);
    mgmt_collect(starts[5], done, value);
    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after a packet for another tile");

    // arm while armed, reads refused while armed, and a core reset that stops the capture
    reg_write(REG_CAPTURE, 32'h1);
    wait_status(STATUS_CAPTURE_BUSY, STATUS_CAPTURE_BUSY, "arm without traffic", status);
    expect_refused(OP_WRITE, REG_CAPTURE, 32'h1, "arm while armed");
    check_refused_capture_read("read while armed without traffic");
    core_reset_pulse();
    check_capture_clear("capture stopped by the core reset");
    reg_write(REG_MEM_REQUEST, memory_request(1, 0, 255));
    wait_status(STATUS_READ_BUSY | STATUS_READ_REFUSED, 32'h0, "read after the capture stopped", status);

    // requests written while the management side sees the core reset
    reg_read(REG_MEM_DATA, value);
    fork
      begin
        core_next();
        core_rst_n = 1'b0;
        repeat (800)
          core_next();
        core_rst_n = 1'b1;
      end
      begin
        repeat (4)
          mgmt_next();
        refused_command(REG_MEM_REQUEST, memory_request(MEMORY_TAP_STORE, 0, 2), "read of the tap store");
        refused_command(REG_TAP_COMMAND, 32'h1 | (32'd9 << 2), "store to slot 9");
        refused_command(REG_CAPTURE, 32'h1, "arm");
        check_register(REG_MEM_REQUEST, memory_request(1, 0, 255), "MEM_REQUEST after a read refused in the core reset");
        check_register(REG_TAP_COMMAND, 32'h0000_00FD, "TAP_COMMAND after a store refused in the core reset");
        check_register(REG_MEM_DATA, value, "MEM_DATA after a read refused in the core reset");
        reg_write(REG_CONTROL, CONTROL_RESET | CONTROL_FORCE_DD);
        if (core_rst_n)
          fail("the core reset ended before the requests were sent");
      end
    join
    reg_read(REG_STATUS, status);
    if ((status & 32'h0000_003E) !== 32'h0)
      fail($sformatf("STATUS %h after requests refused in the core reset, expected no busy, done or refused bit", status));
    check_register(REG_MEM_DATA, value, "MEM_DATA after the core reset");
    check_dd_mode(1'b1, "CONTROL written during the core reset");
    reg_write(REG_CONTROL, CONTROL_RESET);
    check_dd_mode(1'b0, "defaults again");

    // reads taken just before a core reset
    outcomes = '{0, 0, 0};
    for (int offset = -40; offset <= 16; offset += 2) begin
      int outcome;
      read_before_core_reset(offset, outcome);
      outcomes[outcome]++;
    end
    if (outcomes[1] == 0)
      fail("no tap-store read was accepted and then cut off by the core reset");
    $display("case mgmt: tap-store reads around a core reset, %0d refused at the packet, %0d cut off, %0d finished",
             outcomes[0], outcomes[1], outcomes[2]);

    // arms still in flight when a short core reset comes
    for (int delay = 8; delay <= 16; delay++)
      arm_before_core_reset(delay);

    // requests well after the reset are executed
    memory_read(MEMORY_TAP_STORE, 0, 63, value, refused);
    if (refused || value !== reset_tap_set()[31:0])
      fail($sformatf("tap store read after the core reset: refused %b, data %h", refused, value));
    reg_write(REG_CAPTURE, 32'h1);
    wait_status(STATUS_CAPTURE_BUSY, STATUS_CAPTURE_BUSY, "arm well after the core reset", status);
    core_reset_pulse();
    check_capture_clear("capture stopped by the last core reset");
  endtask

  // The reset reaches the core before core_reset_pulse returns, so a STATUS
  // read that starts MIRROR_CYCLES later executes more than 16 management
  // cycles after it. Capture bits must be clear then and after the hold.
  task automatic check_capture_clear(input string what);
    logic [31:0] status;
    repeat (MIRROR_CYCLES)
      mgmt_next();
    reg_read(REG_STATUS, status);
    if ((status & (STATUS_CAPTURE_BUSY | STATUS_CAPTURE_DONE)) !== 32'h0)
      fail($sformatf("%s: STATUS %h 16 management cycles after the core reset", what, status));
    wait_mirror();
    reg_read(REG_STATUS, status);
    if ((status & (STATUS_CAPTURE_BUSY | STATUS_CAPTURE_DONE)) !== 32'h0)
      fail($sformatf("%s: STATUS %h after the hold of the core reset", what, status));
  endtask

  // The core reset pin falls `delay` core cycles after the last byte of an arm
  // is on the pins, for the shortest pulse. The arm may be refused, or taken
  // and then stopped or dropped by the reset, and in no case is anything armed
  // from 16 management cycles after the reset reaches the core.
  task automatic arm_before_core_reset(input int delay);
    int unsigned start;
    bit done;
    logic [31:0] result;
    mgmt_send(packet_of(8'h00, OP_WRITE, REG_CAPTURE, 32'h1), 2, 1'b0, '0, start);
    fork
      begin
        repeat (delay)
          core_next();
        core_rst_n = 1'b0;
        repeat (3)
          core_next();
        core_rst_n = 1'b1;
      end
      begin
        mgmt_idle(1);
        mgmt_collect(start, done, result);
      end
    join
    check_capture_clear($sformatf("arm %0d core cycles before a core reset", delay));
  endtask

  localparam int CUT_RESET_CYCLES = 100;

  // A tap-store read whose packet executes `offset` eighths of a management
  // cycle before the core reset pin falls (after, for a positive offset), in a
  // reset of CUT_RESET_CYCLES. It is refused at the packet, or taken and then
  // either finished before the reset or dropped with read_refused, and never
  // half done. A reset that reaches the core 3 cycles or more before the packet
  // executes must refuse it, and one that falls after it cannot. The outcome
  // is 0 for refused at the packet, 1 for cut off and 2 for finished.
  task automatic read_before_core_reset(input int offset, output int outcome);
    logic [31:0] old_data;
    logic [31:0] new_data;
    logic [31:0] word;
    logic [31:0] request;
    logic [31:0] value;
    logic [31:0] early_status;
    logic [31:0] late_status;
    int unsigned start;
    int unsigned early_start;
    int unsigned late_start;
    int unsigned fall_edge;
    int whole;
    bit done;
    bit refused;
    string what;
    what = $sformatf("tap-store read with core_rst_n falling %0d/8 management cycles after its packet executes", offset);
    word = reset_tap_set()[31:0];
    request = memory_request(MEMORY_TAP_STORE, 0, 63);

    // MEM_DATA holds another lane of slot 63 and read_refused is clear
    memory_read(MEMORY_TAP_STORE, 1, 63, old_data, refused);
    if (refused || old_data === word)
      fail($sformatf("%s: lane 1 of slot 63 read %h, refused %b", what, old_data, refused));

    // the packet executes in the cycle that ends at edge start + 10
    mgmt_next();
    whole = offset >>> 3;
    fall_edge = mgmt_cycle + 11 + whole;
    fork
      begin
        while (mgmt_cycle < fall_edge)
          mgmt_next();
        #(MGMT_HALF_NS * (offset & 7) / 4.0);
        clear_of_core_edge();
        core_rst_n = 1'b0;
        #(CUT_RESET_CYCLES * core_period_ns);
        clear_of_core_edge();
        core_rst_n = 1'b1;
      end
      begin
        mgmt_send(packet_of(8'h00, OP_WRITE, REG_MEM_REQUEST, request), 2, 1'b0, '0, start);
        mgmt_send(packet_of(8'h00, OP_READ, REG_STATUS, '0), 1, 1'b0, '0, early_start);
        mgmt_idle(1);
        mgmt_send(packet_of(8'h00, OP_READ, REG_STATUS, '0), 1, 1'b0, '0, late_start);
        mgmt_idle(1);
        mgmt_collect(late_start, done, late_status);
        mgmt_result(early_start, done, early_status);
        mgmt_result(start, done, value);
      end
    join

    // the management side sees the reset for 32 core cycles and 3 management cycles after it
    repeat (16)
      mgmt_next();
    reg_read(REG_MEM_DATA, new_data);
    reg_read(REG_MEM_REQUEST, value);
    if (offset <= -36 && done)
      fail($sformatf("%s: taken although the core was in reset for 3 management cycles", what));
    if (offset >= 0 && !done)
      fail($sformatf("%s: refused although the reset reached the core after the packet", what));
    outcome = !done ? 0 : late_status[4] ? 1 : 2;
    if (!done) begin
      if (value !== memory_request(MEMORY_TAP_STORE, 1, 63))
        fail($sformatf("%s: refused, but MEM_REQUEST reads %h", what, value));
      if ((early_status | late_status) & (STATUS_READ_BUSY | STATUS_READ_REFUSED))
        fail($sformatf("%s: refused, but STATUS read %h and then %h", what, early_status, late_status));
      if (new_data !== old_data)
        fail($sformatf("%s: refused, but MEM_DATA changed from %h to %h", what, old_data, new_data));
    end else begin
      if (value !== request)
        fail($sformatf("%s: taken, but MEM_REQUEST reads %h", what, value));
      if (late_status[3])
        fail($sformatf("%s: read_busy still set 17 management cycles after the packet (STATUS %h)", what,
                       late_status));
      if (late_status[4]) begin
        if (new_data !== old_data)
          fail($sformatf("%s: refused by the core, but MEM_DATA changed from %h to %h", what, old_data, new_data));
      end else if (new_data !== word) begin
        fail($sformatf("%s: finished, but MEM_DATA reads %h, expected %h", what, new_data, word));
      end
    end
  endtask

  // management reset from byte `position` on, then the rest of the packet or a new packet
  task automatic cut_packet(input int position, input bit new_packet);
    logic [63:0] cut;
    logic [63:0] good;
    logic [63:0] expected;
    logic [63:0] mask;
    logic [31:0] status;
    int first_accepted;
    cut = packet_of(8'h00, OP_WRITE, REG_CAPTURE, 32'h1);
    good = packet_of(8'h00, OP_WRITE, REG_SWITCH_COUNT, 32'h0000_0777);
    forward_of(good, 1, 1'b0, '0, expected, mask);
    first_accepted = position + 3;
    for (int offset = -2; offset < first_accepted + 8; offset++) begin
      mgmt_next();
      mgmt_rst_n = !(offset >= position - 2 && offset <= position);
      if (offset >= 0 && offset < 8 && (!new_packet || offset < first_accepted)) begin
        mgmt_in_data = cut[63 - 8 * offset -: 8];
        mgmt_in_valid = 1'b1;
        mgmt_in_last = offset == 7;
      end else if (new_packet && offset >= first_accepted) begin
        if (offset == first_accepted)
          mgmt_expect(mgmt_cycle, expected, mask);
        mgmt_in_data = good[63 - 8 * (offset - first_accepted) -: 8];
        mgmt_in_valid = 1'b1;
        mgmt_in_last = offset == first_accepted + 7;
      end else begin
        mgmt_in_data = 8'h00;
        mgmt_in_valid = 1'b0;
        mgmt_in_last = 1'b0;
      end
    end
    mgmt_idle(MGMT_LATENCY + 2);
    check_register(REG_SWITCH_COUNT, new_packet ? 32'h0000_0777 : SWITCH_COUNT_RESET,
                   $sformatf("packet after a reset from byte %0d", position));
    wait_mirror();
    reg_read(REG_STATUS, status);
    if (status[1])
      fail($sformatf("a CAPTURE write cut by a reset from byte %0d was executed", position));
  endtask

  // a sequence that is not one whole packet, then a good packet in the next cycle
  task automatic bad_sequence(input int length, input logic [8:0] last_bits, input int gap_before,
                              input string what);
    logic [63:0] bad;
    logic [31:0] old_count;
    logic [31:0] value;
    int unsigned start;
    bit done;
    reg_read(REG_SWITCH_COUNT, old_count);
    bad = packet_of(8'h00, OP_WRITE, REG_SWITCH_COUNT, 32'h0000_0BAD);
    for (int index = 0; index < length; index++) begin
      if (index == gap_before)
        mgmt_idle(1);
      mgmt_drive(index < 8 ? bad[63 - 8 * index -: 8] : 8'h5C, 1'b1, last_bits[index]);
    end
    if (!last_bits[length - 1])
      mgmt_idle(1);
    mgmt_send(packet_of(8'h00, OP_READ, REG_SWITCH_COUNT, '0), 1, 1'b1, old_count, start);
    mgmt_idle(1);
    mgmt_collect(start, done, value);
    check_register(REG_SWITCH_COUNT, old_count, what);
  endtask

  // a management reset in mid-packet while the core carries traffic
  task automatic mgmt_reset_during_traffic(output int resets);
    logic [63:0] read_id;
    logic [63:0] expected;
    logic [63:0] mask;
    logic [31:0] value;
    int unsigned start;
    bit done;
    read_id = packet_of(8'h00, OP_READ, REG_ID, '0);
    forward_of(read_id, 1, 1'b1, ID_VALUE, expected, mask);
    resets = 0;
    repeat (60)
      mgmt_next();
    while (traffic_running && traffic_cycle < case_cycles - 400) begin
      mgmt_send(read_id, 1, 1'b1, ID_VALUE, start);
      mgmt_idle(1);
      mgmt_collect(start, done, value);

      // reset from byte 4 on, a new packet in the first cycle after it
      for (int offset = 0; offset < 15; offset++) begin
        mgmt_next();
        mgmt_rst_n = !(offset >= 2 && offset <= 4);
        if (offset == 7)
          mgmt_expect(mgmt_cycle, expected, mask);
        if (offset < 5) begin
          mgmt_in_data = read_id[63 - 8 * offset -: 8];
          mgmt_in_valid = 1'b1;
          mgmt_in_last = 1'b0;
        end else if (offset >= 7) begin
          mgmt_in_data = read_id[63 - 8 * (offset - 7) -: 8];
          mgmt_in_valid = 1'b1;
          mgmt_in_last = offset == 14;
        end else begin
          mgmt_in_data = 8'h00;
          mgmt_in_valid = 1'b0;
          mgmt_in_last = 1'b0;
        end
      end
      mgmt_idle(1);
      resets++;
      repeat (40)
        mgmt_next();
    end
  endtask

  task automatic test_mgmt_reset();
    logic [31:0] status;
    int unsigned start;
    int resets;

    power_up();
    for (int position = 0; position < 8; position++) begin
      cut_packet(position, 1'b0);
      cut_packet(position, 1'b1);
    end

    bad_sequence(7, 9'h040, -1, "seven bytes");
    bad_sequence(9, 9'h100, -1, "nine bytes");
    bad_sequence(8, 9'h080, 4, "a gap after byte 3");
    bad_sequence(8, 9'h000, -1, "eight bytes without last");
    bad_sequence(8, 9'h088, -1, "last on byte 3 and byte 7");

    // a CONTROL write and a management reset in the next cycle leave the core on the defaults
    core_reset_pulse();
    reg_write(REG_SWITCH_COUNT, 32'h0000_0005);
    reg_write(REG_WEIGHTS, 32'h0001_1111);
    reg_write(REG_CMA_RADIUS, 32'h0000_0345);
    reg_write(REG_DD_AMPLITUDE, 32'h0000_001F);
    wait_configuration();
    mgmt_send(packet_of(8'h00, OP_WRITE, REG_CONTROL, 32'h0000_003F), 1, 1'b0, '0, start);
    for (int index = 0; index < 8; index++)
      mgmt_expect_valid[(start + MGMT_LATENCY + index) % MGMT_RING] = 1'b0;
    mgmt_expect_free[(start + MGMT_LATENCY) % MGMT_RING] = 1'b1;
    mgmt_next();
    mgmt_in_valid = 1'b0;
    mgmt_in_last = 1'b0;
    mgmt_in_data = 8'h00;
    mgmt_rst_n = 1'b0;
    repeat (3)
      mgmt_next();
    mgmt_rst_n = 1'b1;
    mgmt_next();
    check_reset_values("after a management reset");
    check_dd_mode(1'b0, "after a management reset");

    load_case("mgmt_reset", 1'b0);
    if (case_cycles == 0)
      return;
    if (case_cfg[0][31:0] != CONTROL_RESET || case_cfg[1][31:0] != SWITCH_COUNT_RESET
        || case_cfg[2][31:0] != WEIGHTS_RESET || case_cfg[3][31:0] != CMA_RADIUS_RESET
        || case_cfg[4][31:0] != DD_AMPLITUDE_RESET || case_cfg[6][0] || case_cfg[7][0])
      fail("mgmt_reset.cfg is not the default configuration");
    resets = 0;
    fork
      run_traffic();
      begin
        wait (traffic_running);
        mgmt_reset_during_traffic(resets);
      end
    join
    if (resets == 0)
      fail("mgmt_reset: no management reset during the traffic");
    $display("case mgmt_reset: %0d management resets during the traffic", resets);
    check_case_status(1'b0);
    check_frame_markers();
    count_to_switch();
  endtask

  // Pairs after the case take the count to one below SWITCH_COUNT and then to
  // it, so dd_mode shows that the core kept the default count through the
  // management resets. The soft outputs of these pairs are not checked.
  task automatic drive_pairs(input int pairs);
    logic [63:0] seed;
    seed = 64'h6A09_E667_F3BC_C909;
    soft_idle_check = 1'b0;
    for (int pair = 0; pair < pairs; pair++) begin
      core_next();
      seed = xorshift(seed);
      sample_data = seed[47:0];
      sample_valid = 1'b1;
    end
    core_next();
    sample_valid = 1'b0;
    sample_data = '0;
    repeat (TRAFFIC_LATENCY + 8)
      core_next();
    soft_idle_check = 1'b1;
  endtask

  task automatic count_to_switch();
    logic [31:0] status;
    int seen;
    int below;
    wait_mirror();
    reg_read(REG_STATUS, status);
    seen = int'(status[31:16]);
    below = int'(SWITCH_COUNT_RESET[15:0]) - 1;
    if (seen >= below) begin
      fail($sformatf("mgmt_reset: %0d pairs counted after the case, no room below the switch count", seen));
      return;
    end
    drive_pairs(below - seen);
    wait_mirror();
    check_register(REG_STATUS, 32'(below) << 16, "one pair below the default switch count");
    drive_pairs(1);
    wait_mirror();
    check_register(REG_STATUS, (32'(below + 1) << 16) | STATUS_DD_MODE, "at the default switch count");
  endtask

  // reset crossings

  // Asynchronous reset edges are moved 60 ps when they would fall within 30 ps
  // of a rising edge of core_clk, so that no try depends on event order.
  task automatic clear_of_core_edge();
    realtime since;
    since = $realtime - core_rise_ns;
    if (since < 0.03 || since > core_period_ns - 0.03)
      #(0.06);
  endtask

  // phase of the core reset seen in the core, against mgmt_clk, in eighths of a cycle
  bit [7:0] core_reset_phases = '0;

  function automatic void note_core_reset_phase();
    realtime first_edge;
    realtime phase;
    first_edge = core_rise_ns + core_period_ns;
    phase = first_edge - mgmt_rise_ns;
    while (phase >= 4.0 * MGMT_HALF_NS)
      phase -= 4.0 * MGMT_HALF_NS;
    core_reset_phases[int'($floor(phase / (MGMT_HALF_NS / 4.0)))] = 1'b1;
  endfunction

  // A core reset of three core cycles falls `delay` management cycles after
  // the cycle that takes the last byte of a CONTROL write, `phase` eighths of a
  // management cycle in. The core runs the opposite force_dd before the write.
  task automatic core_reset_during_transfer(input int delay, input int phase, input bit force_dd);
    logic [31:0] control;
    logic [31:0] value;
    logic [31:0] status;
    int unsigned start;
    bit done;
    string what;
    control = CONTROL_RESET | (force_dd ? CONTROL_FORCE_DD : 32'h0);
    what = $sformatf("core reset %0d and %0d/8 management cycles after a CONTROL write of %h", delay, phase, control);

    reg_write(REG_CONTROL, control ^ CONTROL_FORCE_DD);
    check_dd_mode(!force_dd, {what, ", the write before"});

    mgmt_send(packet_of(8'h00, OP_WRITE, REG_CONTROL, control), 1, 1'b0, '0, start);
    mgmt_idle(1 + delay);
    #(MGMT_HALF_NS * phase / 4.0 + MGMT_HALF_NS / 8.0 - DRIVE_NS);
    clear_of_core_edge();
    note_core_reset_phase();
    core_rst_n = 1'b0;
    #(3.0 * core_period_ns);
    core_rst_n = 1'b1;
    mgmt_collect(start, done, value);

    // the core restarts on its defaults and is sent the registers again
    reg_read(REG_CONTROL, value);
    if (value !== control)
      fail($sformatf("%s: CONTROL reads %h", what, value));
    repeat (CONFIG_CYCLES + MIRROR_CYCLES + 4)
      mgmt_next();
    reg_read(REG_STATUS, status);
    if (status !== {31'h0, value[0]})
      fail($sformatf("%s: STATUS %h, dd_mode should follow force_dd %0d", what, status, value[0]));
  endtask

  // A management reset of three cycles falls `delay` management cycles after
  // the cycle that takes the last byte of a CONTROL write, `phase` eighths of
  // a management cycle in. A core reset of `core_cycles` core cycles, if any,
  // falls with it. Either way the core must end on the defaults.
  task automatic resets_during_transfer(input int delay, input int phase, input int core_cycles);
    logic [63:0] read_control;
    logic [31:0] status;
    int unsigned start;
    int unsigned reset_cycle;
    string what;
    what = $sformatf("management reset %0d and %0d/8 management cycles after a CONTROL write, core reset of %0d cycles",
                     delay, phase, core_cycles);

    // a core that selects the DD error through switch_count 0
    reg_write(REG_SWITCH_COUNT, 32'h0000_0000);
    reg_write(REG_WEIGHTS, 32'h0001_2345);
    reg_write(REG_CMA_RADIUS, 32'h0000_0345);
    reg_write(REG_DD_AMPLITUDE, 32'h0000_0021);
    check_dd_mode(1'b1, {what, ", switch count 0 before"});

    // the forwarded write may be cut until the reset has acted, and nothing leaves after that
    mgmt_send(packet_of(8'h00, OP_WRITE, REG_CONTROL, 32'h0000_0037), 1, 1'b0, '0, start);
    reset_cycle = start + 8 + delay;
    for (int index = 0; index < 8; index++) begin
      int slot;
      slot = int'((start + MGMT_LATENCY + index) % MGMT_RING);
      mgmt_expect_valid[slot] = 1'b0;
      mgmt_expect_free[slot] = start + MGMT_LATENCY + index <= reset_cycle + 2;
    end
    mgmt_idle(1 + delay);
    #(MGMT_HALF_NS * phase / 4.0 + MGMT_HALF_NS / 8.0 - DRIVE_NS);
    clear_of_core_edge();
    core_rst_n = core_cycles == 0;
    mgmt_rst_n = 1'b0;

    // a read in the first management cycle after the reset ends
    read_control = packet_of(8'h00, OP_READ, REG_CONTROL, 32'hFFFF_FFFF);
    fork
      if (core_cycles > 0) begin
        #(core_cycles * core_period_ns);
        core_rst_n = 1'b1;
      end
      begin
        bit done;
        logic [31:0] value;
        #(6.0 * MGMT_HALF_NS);
        mgmt_rst_n = 1'b1;
        @(posedge mgmt_clk);
        mgmt_send(read_control, 1, 1'b1, CONTROL_RESET, start);
        mgmt_idle(1);
        mgmt_collect(start, done, value);
      end
    join

    check_register(REG_SWITCH_COUNT, SWITCH_COUNT_RESET, what);
    check_register(REG_WEIGHTS, WEIGHTS_RESET, what);
    check_register(REG_CMA_RADIUS, CMA_RADIUS_RESET, what);
    check_register(REG_DD_AMPLITUDE, DD_AMPLITUDE_RESET, what);
    repeat (CONFIG_CYCLES + MIRROR_CYCLES + 4)
      mgmt_next();
    reg_read(REG_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("%s: STATUS %h, the core should run the defaults", what, status));
  endtask

  // commands and STATUS against a long core reset

  // Pseudo-random pairs in every core cycle while free_traffic is set. These
  // runs have no model response, so the soft outputs go unchecked meanwhile.
  bit free_traffic = 1'b0;
  logic [63:0] free_seed = 64'h2545_F491_4F6C_DD1D;

  always @(posedge core_clk) begin
    #(DRIVE_NS);
    if (free_traffic) begin
      free_seed = xorshift(free_seed);
      sample_data = free_seed[47:0];
      sample_valid = 1'b1;
      sample_frame = 1'b0;
    end
  end

  task automatic start_free_traffic();
    soft_idle_check = 1'b0;
    free_traffic = 1'b1;
  endtask

  task automatic stop_free_traffic();
    free_traffic = 1'b0;
    sample_valid = 1'b0;
    sample_data = '0;
  endtask

  task automatic read_tap_slot(input int slot, output logic [255:0] word, input string what);
    word = '0;
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] data;
      bit refused;
      memory_read(MEMORY_TAP_STORE, lane, slot, data, refused);
      if (refused)
        fail($sformatf("%s: read of slot %0d lane %0d refused", what, slot, lane));
      word[32 * lane +: 32] = data;
    end
  endtask

  // The STATUS read follows the command back to back, so that a busy bit
  // raised by the command is still seen.
  task automatic refused_command(input logic [15:0] address, input logic [31:0] data, input string what);
    int unsigned command_start;
    int unsigned status_start;
    bit done;
    logic [31:0] status;
    logic [31:0] forwarded;
    mgmt_send(packet_of(8'h00, OP_WRITE, address, data), 0, 1'b0, '0, command_start);
    mgmt_send(packet_of(8'h00, OP_READ, REG_STATUS, '0), 1, 1'b0, '0, status_start);
    mgmt_idle(1);
    mgmt_collect(status_start, done, status);
    mgmt_result(command_start, done, forwarded);
    if (done)
      fail($sformatf("%s during the core reset: write of %h to %h left with the done bit", what, data, address));
    if (status !== 32'h0)
      fail($sformatf("%s during the core reset: STATUS %h right after it, expected 00000000", what, status));
  endtask

  task automatic test_reset_commands();
    logic [255:0] trained_set;
    logic [31:0] last_command;
    logic [31:0] last_request;
    logic [31:0] last_data;
    logic [31:0] hold_command;
    logic [31:0] status;
    logic [31:0] value;
    int unsigned start;
    bit done;
    bit refused;
    string outcome;
    power_up();

    // taps away from their reset values in slots 6, 7 and 8
    start_free_traffic();
    repeat (300)
      core_next();
    stop_free_traffic();
    repeat (TRAFFIC_LATENCY + 8)
      core_next();
    soft_idle_check = 1'b1;
    store_slot(8);
    store_slot(6);
    store_slot(7);
    read_tap_slot(6, trained_set, "trained taps");
    if (trained_set == reset_tap_set())
      fail("the free traffic left the taps at their reset values");
    last_command = 32'h1 | (32'd7 << 2);
    last_request = memory_request(MEMORY_TAP_STORE, 7, 6);
    last_data = trained_set[7 * 32 +: 32];
    check_register(REG_TAP_COMMAND, last_command, "TAP_COMMAND before the core reset");
    check_register(REG_MEM_REQUEST, last_request, "MEM_REQUEST before the core reset");
    check_register(REG_MEM_DATA, last_data, "MEM_DATA before the core reset");

    // every command refused during a long core reset
    core_next();
    core_rst_n = 1'b0;
    repeat (20)
      mgmt_next();
    refused_command(REG_TAP_COMMAND, 32'h1 | (32'd6 << 2), "store to slot 6");
    refused_command(REG_TAP_COMMAND, 32'h2 | (32'd7 << 2), "restore of slot 7");
    refused_command(REG_MEM_REQUEST, memory_request(MEMORY_TAP_STORE, 2, 6), "read of the tap store");
    refused_command(REG_MEM_REQUEST, memory_request(1, 0, 17), "read of u_cap_pre_y");
    refused_command(REG_CAPTURE, 32'h1, "arm");
    check_register(REG_TAP_COMMAND, last_command, "TAP_COMMAND after commands refused in the core reset");
    check_register(REG_MEM_REQUEST, last_request, "MEM_REQUEST after requests refused in the core reset");
    check_register(REG_MEM_DATA, last_data, "MEM_DATA after requests refused in the core reset");
    check_register(REG_CAPTURE, 32'h0, "CAPTURE after an arm refused in the core reset");

    // configuration is still taken, and reaches the core after the reset
    reg_write(REG_CONTROL, CONTROL_RESET | CONTROL_FORCE_DD);
    check_register(REG_CONTROL, CONTROL_RESET | CONTROL_FORCE_DD, "CONTROL written in the core reset");
    repeat (CONFIG_CYCLES + MIRROR_CYCLES + 4)
      mgmt_next();
    check_register(REG_STATUS, 32'h0, "STATUS late in the core reset");
    if (core_rst_n !== 1'b0)
      fail("the core reset ended before the commands were written");

    // The reset ends in the cycle before the last byte of this store, which
    // may wait for the hold and be executed, or be refused. Either way it must
    // not be acknowledged and then dropped.
    hold_command = 32'h1 | (32'd8 << 2);
    fork
      mgmt_send(packet_of(8'h00, OP_WRITE, REG_TAP_COMMAND, hold_command), 2, 1'b0, '0, start);
      begin
        repeat (7)
          mgmt_next();
        clear_of_core_edge();
        core_rst_n = 1'b1;
      end
    join
    mgmt_idle(1);
    mgmt_collect(start, done, value);
    repeat (20)
      mgmt_next();
    wait_status(STATUS_COMMAND_BUSY, 32'h0, "store written as the core reset ends", status);
    check_register(REG_TAP_COMMAND, done ? hold_command : last_command, "store written as the core reset ends");
    check_tap_slot(8, done ? reset_tap_set() : trained_set, "store written as the core reset ends");
    outcome = done ? "accepted" : "refused";
    $display("case reset_commands: a store written as the core reset ends was %s", outcome);

    // the refused store left slot 6 alone, and force_dd arrived
    check_tap_slot(6, trained_set, "slot 6 after a store refused in the core reset");
    check_register(REG_STATUS, STATUS_DD_MODE, "STATUS after the core reset");

    // the same commands after the hold
    store_slot(6);
    check_tap_slot(6, reset_tap_set(), "store after the core reset, following a refused restore");
    restore_slot(7);
    store_slot(6);
    check_tap_slot(6, trained_set, "restore of slot 7 after the core reset");
    memory_read(1, 0, 17, value, refused);
    if (refused)
      fail("read of u_cap_pre_y after the core reset was refused");
    reg_write(REG_CAPTURE, 32'h1);
    wait_status(STATUS_CAPTURE_BUSY, STATUS_CAPTURE_BUSY, "arm after the core reset", status);
    core_reset_pulse();
    wait_status(STATUS_CAPTURE_BUSY, 32'h0, "arm stopped by a short core reset", status);
    reg_write(REG_CONTROL, CONTROL_RESET);
    check_dd_mode(1'b0, "defaults after the core reset");
  endtask

  localparam int ARM_LEAD = 40;
  localparam int ARM_RESET_CYCLES = 100;
  localparam int ARM_READ_STEP = 20;
  localparam int ARM_READS = 8;
  localparam int ARM_EARLY = -30;

  // The core reset reaches the core within the management cycle in which the
  // pin falls, and its level comes back through a two-flop synchronizer. An
  // arm whose last byte comes six or more cycles after that must be refused.
  localparam int ARM_REFUSED_FROM = 6;

  // An arm whose last byte is on the pins `offset` management cycles after
  // the cycle in which core_rst_n falls, a core reset of ARM_RESET_CYCLES, and
  // STATUS read every ARM_READ_STEP cycles from 20 cycles after the fall.
  task automatic arm_around_core_reset(input int offset, input bit traffic, output bit accepted);
    logic [63:0] packets [$];
    int unsigned starts [$];
    int executed [$];
    int unsigned fall;
    int unsigned stop;
    bit done;
    logic [31:0] value;
    string what;
    string condition;
    condition = traffic ? "with traffic" : "without traffic";
    what = $sformatf("arm %0d management cycles from the fall of core_rst_n, %s", offset, condition);

    mgmt_next();
    fall = mgmt_cycle + ARM_LEAD;
    packets.push_back(packet_of(8'h00, OP_WRITE, REG_CAPTURE, 32'h1));
    starts.push_back(fall + offset - 7);
    executed.push_back(2);
    if (offset <= ARM_EARLY) begin
      packets.push_back(packet_of(8'h00, OP_READ, REG_STATUS, '0));
      starts.push_back(fall - 11);
      executed.push_back(1);
    end
    for (int read = 1; read <= ARM_READS; read++) begin
      packets.push_back(packet_of(8'h00, OP_READ, REG_STATUS, '0));
      starts.push_back(fall + ARM_READ_STEP * read);
      executed.push_back(1);
    end
    stop = starts[starts.size() - 1] + MGMT_LATENCY + 8;

    if (traffic)
      start_free_traffic();
    while (mgmt_cycle < stop) begin
      int current;
      mgmt_next();
      current = -1;
      foreach (starts[index])
        if (mgmt_cycle >= starts[index] && mgmt_cycle < starts[index] + 8)
          current = index;
      if (current >= 0) begin
        int position;
        position = int'(mgmt_cycle - starts[current]);
        if (position == 0) begin
          logic [63:0] expected;
          logic [63:0] mask;
          forward_of(packets[current], executed[current], 1'b0, '0, expected, mask);
          mgmt_expect(mgmt_cycle, expected, mask);
        end
        mgmt_in_data = packets[current][63 - 8 * position -: 8];
        mgmt_in_valid = 1'b1;
        mgmt_in_last = position == 7;
      end else begin
        mgmt_in_data = 8'h00;
        mgmt_in_valid = 1'b0;
        mgmt_in_last = 1'b0;
      end
      if (mgmt_cycle == fall) begin
        stop_free_traffic();
        clear_of_core_edge();
        core_rst_n = 1'b0;
      end
      if (mgmt_cycle == fall + 2)
        soft_idle_check = 1'b1;
      if (mgmt_cycle == fall + ARM_RESET_CYCLES) begin
        clear_of_core_edge();
        core_rst_n = 1'b1;
      end
    end
    mgmt_idle(1);

    // the arm itself
    mgmt_result(starts[0], done, value);
    accepted = done;
    if (offset < 0 && !done)
      fail($sformatf("%s: taken before the reset, but refused", what));
    if (offset >= ARM_REFUSED_FROM && done)
      fail($sformatf("%s: written during the reset, but left with the done bit", what));

    // the early arm is running or armed when the reset comes
    if (offset <= ARM_EARLY) begin
      mgmt_result(starts[1], done, value);
      if ((value & (STATUS_CAPTURE_BUSY | STATUS_CAPTURE_DONE)) !== STATUS_CAPTURE_BUSY)
        fail($sformatf("%s: STATUS %h before the reset, expected capture_busy alone of bits 1 and 2", what, value));
    end

    // nothing held from 16 cycles after the reset reached the core
    for (int read = 0; read < ARM_READS; read++) begin
      int index;
      string when;
      index = starts.size() - ARM_READS + read;
      when = starts[index] >= fall + ARM_RESET_CYCLES ? "after" : "during";
      mgmt_result(starts[index], done, value);
      if (value !== 32'h0)
        fail($sformatf("%s: STATUS %h %s the reset, read from management cycle %0d after the fall, expected 00000000",
                       what, value, when, starts[index] - fall));
    end
  endtask

  task automatic test_reset_status();
    bit variants [2];
    bit accepted;
    int last_accepted;
    string condition;
    logic [31:0] status;
    variants = '{1'b1, 1'b0};
    power_up();
    foreach (variants[variant]) begin
      arm_around_core_reset(ARM_EARLY, variants[variant], accepted);
      last_accepted = ARM_EARLY;
      for (int offset = -3; offset <= 10; offset++) begin
        arm_around_core_reset(offset, variants[variant], accepted);
        if (accepted)
          last_accepted = offset;
      end
      condition = variants[variant] ? "with traffic" : "without traffic";
      $display("case reset_status: arms at %0d and from -3 to 10 management cycles from a core reset %s, the last accepted at %0d",
               ARM_EARLY, condition, last_accepted);
    end

    // an arm after the sweep is taken
    reg_write(REG_CAPTURE, 32'h1);
    wait_status(STATUS_CAPTURE_BUSY, STATUS_CAPTURE_BUSY, "arm after the reset sweep", status);
    core_reset_pulse();
    wait_status(STATUS_CAPTURE_BUSY, 32'h0, "arm stopped by a short core reset", status);
  endtask

  task automatic test_reset_crossing();
    int tries;
    power_up();

    // shortest core reset against a transfer in flight
    tries = 0;
    for (int delay = 0; delay <= 11; delay++)
      for (int phase = 0; phase < 8; phase++) begin
        core_reset_during_transfer(delay, phase, tries % 2 == 0);
        tries++;
      end
    reg_write(REG_CONTROL, CONTROL_RESET | CONTROL_FORCE_DD);
    check_dd_mode(1'b1, "CONTROL write after the last short core reset");
    if (core_reset_phases != 8'hFF)
      fail($sformatf("short core resets reached the core at phase eighths %b only", core_reset_phases));
    $display("case reset_crossing: %0d short core resets during a configuration transfer", tries);

    // both resets, the core released first or well after the management domain, and the management reset alone
    tries = 0;
    for (int delay = 0; delay <= 3; delay++)
      for (int phase = 0; phase < 8; phase++) begin
        resets_during_transfer(delay, phase, 3);
        resets_during_transfer(delay, phase, phase % 2 == 0 ? 16 : 60);
        resets_during_transfer(delay, phase, 0);
        tries++;
      end
    $display("case reset_crossing: %0d resets of both domains and %0d of the management domain alone during a configuration transfer",
             2 * tries, tries);
  endtask

  // watchdog and dispatch, at about three times the cycles of a passing run
  function automatic int unsigned watchdog_limit(string name);
    case (name)
      "capture": return 400000;
      "mgmt": return 110000;
      "taps": return 40000;
      "mgmt_reset": return 40000;
      "reset_crossing": return 500000;
      "core_reset": return 130000;
      "reset_commands": return 40000;
      "reset_status": return 75000;
      "rotation_reset": return 260000;
      "mu_change": return 60000;
      "tap_update": return 300000;
      default: return 15000;
    endcase
  endfunction

  initial begin
    int unsigned watchdog_cycles;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "";
    watchdog_cycles = watchdog_limit(name);
    while (core_cycle < watchdog_cycles)
      core_next();
    fail($sformatf("watchdog: no verdict after %0d core cycles", watchdog_cycles));
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "";
    case (test)
      "workload": test_workload();
      "acquire": test_acquire();
      "gaps": test_gaps();
      "phases": test_phases();
      // the sign-off command allows twelve runs, so related tests share one
      "core_reset": begin
        test_core_reset();
        test_reset_commands();
        test_reset_status();
      end
      "capture": test_capture();
      "taps": test_taps();
      "mgmt": test_mgmt();
      "mgmt_reset": test_mgmt_reset();
      "rotation": test_rotation();
      "reset_crossing": test_reset_crossing();
      "reset_commands": test_reset_commands();
      "reset_status": test_reset_status();
      "rotation_reset": test_rotation_reset();
      "mu_change": test_mu_change();
      "tap_update": begin
        test_rotation_reset();
        test_mu_change();
      end
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    repeat (4)
      core_next();
    $display("test %s ended at core cycle %0d, management cycle %0d", test, core_cycle, mgmt_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test, error_count);
    $finish;
  end

endmodule
