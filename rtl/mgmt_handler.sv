module mgmt_handler #(
  parameter int TAPS = 3
) (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_mode,

  input  logic [7:0]  mgmt_in_data,
  input  logic        mgmt_in_valid,
  input  logic        mgmt_in_last,
  output logic [7:0]  mgmt_out_data,
  output logic        mgmt_out_valid,
  output logic        mgmt_out_last,

  output logic        cfg_force_dd,
  output logic        cfg_freeze,
  output logic [2:0]  cfg_mu,
  output logic        cfg_frame_trigger,
  output logic [15:0] cfg_switch_count,
  output logic [19:0] cfg_weights,
  output logic [15:0] cfg_cma_radius,
  output logic [5:0]  cfg_dd_amplitude,

  output logic        cmd_arm,
  output logic        cmd_tap_store,
  output logic        cmd_tap_restore,
  output logic [5:0]  cmd_tap_slot,
  output logic        cmd_read,
  output logic [2:0]  cmd_read_memory,
  output logic [7:0]  cmd_read_word,
  output logic [2:0]  cmd_read_lane,

  input  logic        tap_done,
  input  logic        read_done,
  input  logic        read_refused,
  input  logic [31:0] read_data,

  input  logic        st_dd_mode,
  input  logic        st_capture_busy,
  input  logic        st_capture_done,
  input  logic [15:0] st_pairs_seen
);

  localparam logic [31:0] ID_VALUE = 32'h4153_0100 | 32'(TAPS);

  localparam logic [3:0] INDEX_ID           = 4'd0;
  localparam logic [3:0] INDEX_CONTROL      = 4'd1;
  localparam logic [3:0] INDEX_SWITCH_COUNT = 4'd2;
  localparam logic [3:0] INDEX_WEIGHTS      = 4'd3;
  localparam logic [3:0] INDEX_CMA_RADIUS   = 4'd4;
  localparam logic [3:0] INDEX_DD_AMPLITUDE = 4'd5;
  localparam logic [3:0] INDEX_CAPTURE      = 4'd6;
  localparam logic [3:0] INDEX_TAP_COMMAND  = 4'd7;
  localparam logic [3:0] INDEX_MEM_REQUEST  = 4'd8;
  localparam logic [3:0] INDEX_MEM_DATA     = 4'd9;
  localparam logic [3:0] INDEX_STATUS       = 4'd10;

  localparam logic [5:0]  CONTROL_DEFAULT      = 6'h08;
  localparam logic [15:0] SWITCH_COUNT_DEFAULT = 16'h2000;
  localparam logic [19:0] WEIGHTS_DEFAULT      = 20'h45678;
  localparam logic [15:0] CMA_RADIUS_DEFAULT   = 16'h0200;
  localparam logic [5:0]  DD_AMPLITUDE_DEFAULT = 6'h10;

  localparam logic [1:0] OPERATION_STORE   = 2'd1;
  localparam logic [1:0] OPERATION_RESTORE = 2'd2;

  // packet port
  logic        execute;
  logic        execute_read;
  logic        execute_write;
  logic [15:0] address;
  // bits above the widest field are ignored on a write
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        accepted;
  logic [31:0] register_value;

  packet_port u_packet_port (
    .clk           (mgmt_clk),
    .rst           (mgmt_rst),
    .in_data       (mgmt_in_data),
    .in_valid      (mgmt_in_valid),
    .in_last       (mgmt_in_last),
    .out_data      (mgmt_out_data),
    .out_valid     (mgmt_out_valid),
    .out_last      (mgmt_out_last),
    .execute       (execute),
    .execute_read  (execute_read),
    .execute_write (execute_write),
    .address       (address),
    .write_data    (write_data),
    .accepted      (accepted),
    .read_data     (register_value)
  );

  // address decode
  logic       mapped;
  logic [3:0] index;

  assign index  = address[5:2];
  assign mapped = (address[15:6] == 10'd0) & (address[1:0] == 2'd0) & (index <= INDEX_STATUS);

  // core reset seen from the management side
  // core_reset_seen follows the core reset itself, and core_hold_seen also
  // covers the hold that follows it
  logic core_in_reset;
  logic core_hold;
  logic core_blocked;
  logic core_reset_seen;
  logic core_hold_seen;
  logic core_hold_seen_before;
  logic core_hold_rise;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_seen_sync (
    .clk (mgmt_clk),
    .rst (mgmt_rst),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_hold_seen_sync (
    .clk (mgmt_clk),
    .rst (mgmt_rst),
    .d   (core_hold),
    .q   (core_hold_seen)
  );

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      core_hold_seen_before <= 1'b1;
    end else begin
      core_hold_seen_before <= core_hold_seen;
    end
  end

  assign core_hold_rise = core_hold_seen & ~core_hold_seen_before;

  // status mirror
  logic [18:0] status_mirror;
  logic        status_loaded;
  logic        mirror_dd_mode;
  logic        mirror_capture_busy;
  logic        mirror_capture_done;
  logic [15:0] mirror_pairs_seen;

  assign {mirror_pairs_seen, mirror_capture_done, mirror_capture_busy, mirror_dd_mode} = status_mirror;

  // arm, tap command and memory request state
  logic       arm_busy;
  logic [1:0] arm_settle;
  logic       arm_pending;
  logic       command_busy;
  logic       read_busy;
  logic       read_refused_flag;
  logic [7:0] tap_command;
  logic [7:0] request_word;
  logic [2:0] request_lane;
  logic [2:0] request_memory;
  logic [31:0] memory_data;

  // an arm counts as busy until a mirror taken after it reaches this side
  assign arm_pending = arm_busy | (arm_settle != 2'd0);

  // configuration registers
  logic [5:0]  control;
  logic [15:0] switch_count;
  logic [19:0] weights;
  logic [15:0] cma_radius;
  logic [5:0]  dd_amplitude;

  // write checks
  // an arm, a tap command or a memory request is refused while this side sees
  // the core in its reset, since the reset would drop it; one written in the
  // hold after the reset waits for the hold and is then executed
  logic capture_busy;
  logic capture_done;
  logic write_allowed;
  logic register_write;
  logic config_write;
  logic arm_write;
  logic tap_write;
  logic request_write;
  logic       arm_bit;
  logic [1:0] operation;
  logic [2:0] memory_field;
  logic [2:0] lane_field;
  logic       lane_valid;

  // lanes of each memory: one for the captures, two for the trace, eight
  // for the tap store
  assign arm_bit      = write_data[0];
  assign operation    = write_data[1:0];
  assign memory_field = write_data[22:20];
  assign lane_field   = write_data[18:16];

  always_comb begin
    case (memory_field)
      3'd0, 3'd1, 3'd2, 3'd3: lane_valid = lane_field == 3'd0;
      3'd4:                   lane_valid = lane_field <= 3'd1;
      3'd5:                   lane_valid = 1'b1;
      default:                lane_valid = 1'b0;
    endcase
  end

  assign capture_busy = mirror_capture_busy | arm_pending;
  assign capture_done = mirror_capture_done & ~arm_pending;

  always_comb begin
    case (index)
      INDEX_CONTROL,
      INDEX_SWITCH_COUNT,
      INDEX_WEIGHTS,
      INDEX_CMA_RADIUS,
      INDEX_DD_AMPLITUDE: write_allowed = 1'b1;
      INDEX_CAPTURE:      write_allowed = ~(arm_bit & (capture_busy | core_reset_seen));
      INDEX_TAP_COMMAND:  write_allowed = ~command_busy & ~core_reset_seen &
                                          ((operation == OPERATION_STORE) | (operation == OPERATION_RESTORE));
      INDEX_MEM_REQUEST:  write_allowed = ~read_busy & ~core_reset_seen & lane_valid;
      default:            write_allowed = 1'b0;
    endcase
  end

  assign register_write = execute & execute_write & mapped & write_allowed;
  assign accepted       = execute & mapped & (execute_read | (execute_write & write_allowed));

  assign config_write  = register_write & (index >= INDEX_CONTROL) & (index <= INDEX_DD_AMPLITUDE);
  assign arm_write     = register_write & (index == INDEX_CAPTURE) & arm_bit;
  assign tap_write     = register_write & (index == INDEX_TAP_COMMAND);
  assign request_write = register_write & (index == INDEX_MEM_REQUEST);

  // register read
  always_comb begin
    case (index)
      INDEX_ID:           register_value = ID_VALUE;
      INDEX_CONTROL:      register_value = {26'd0, control};
      INDEX_SWITCH_COUNT: register_value = {16'd0, switch_count};
      INDEX_WEIGHTS:      register_value = {12'd0, weights};
      INDEX_CMA_RADIUS:   register_value = {16'd0, cma_radius};
      INDEX_DD_AMPLITUDE: register_value = {26'd0, dd_amplitude};
      INDEX_TAP_COMMAND:  register_value = {24'd0, tap_command};
      INDEX_MEM_REQUEST:  register_value = {9'd0, request_memory, 1'b0, request_lane, request_word, 8'd0};
      INDEX_MEM_DATA:     register_value = memory_data;
      INDEX_STATUS:       register_value = {mirror_pairs_seen, 10'd0, command_busy, read_refused_flag,
                                            read_busy, capture_done, capture_busy, mirror_dd_mode};
      default:            register_value = 32'd0;
    endcase
  end

  // configuration registers, clocked only on a write or in reset
  logic config_clock;

  clock_gate u_config_gate (
    .clk         (mgmt_clk),
    .enable      (config_write | mgmt_rst),
    .test_enable (test_mode),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (mgmt_rst) begin
      control      <= CONTROL_DEFAULT;
      switch_count <= SWITCH_COUNT_DEFAULT;
      weights      <= WEIGHTS_DEFAULT;
      cma_radius   <= CMA_RADIUS_DEFAULT;
      dd_amplitude <= DD_AMPLITUDE_DEFAULT;
    end else begin
      if (config_write & (index == INDEX_CONTROL)) begin
        control <= write_data[5:0];
      end
      if (config_write & (index == INDEX_SWITCH_COUNT)) begin
        switch_count <= write_data[15:0];
      end
      if (config_write & (index == INDEX_WEIGHTS)) begin
        weights <= write_data[19:0];
      end
      if (config_write & (index == INDEX_CMA_RADIUS)) begin
        cma_radius <= write_data[15:0];
      end
      if (config_write & (index == INDEX_DD_AMPLITUDE)) begin
        dd_amplitude <= write_data[5:0];
      end
    end
  end

  // configuration transfer
  logic        config_dirty;
  logic        config_ready;
  logic        config_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        config_complete;
  logic        config_abort;
  logic        config_in_flight;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        config_load;
  logic [63:0] config_hold;

  assign config_start = config_dirty & config_ready;

  // the whole set goes again after a write, after either reset, and after
  // a transfer that a core reset cut off
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= (config_dirty & ~config_start) | config_write | core_hold_seen;
    end
  end

  // the hold register has no reset, so a transfer in flight keeps its values
  // through a management reset
  always_ff @(posedge mgmt_clk) begin
    if (config_start) begin
      config_hold <= {control, switch_count, weights, cma_radius, dd_amplitude};
    end
  end

  request_crossing u_config_crossing (
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst        (mgmt_rst),
    .core_hold_seen  (core_hold_seen),
    .start           (config_start),
    .ready           (config_ready),
    .in_flight       (config_in_flight),
    .complete        (config_complete),
    .abort           (config_abort),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .core_blocked    (core_blocked),
    .fire            (config_load),
    .finish          (config_load)
  );

  // arm
  logic arm_ready;
  logic arm_start;
  logic arm_complete;
  logic arm_abort;
  logic arm_fire;
  logic arm_in_flight;
  logic arm_drop;

  assign arm_start = arm_busy & arm_ready & ~core_reset_seen;
  assign arm_drop  = arm_busy & ~arm_in_flight & core_reset_seen;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      arm_busy   <= 1'b0;
      arm_settle <= 2'd0;
    end else begin
      if (arm_write) begin
        arm_busy <= 1'b1;
      end else if (arm_complete | arm_abort | arm_drop) begin
        arm_busy <= 1'b0;
      end
      // a core in its reset or hold holds no capture, and the mirror is
      // cleared when this side sees the hold
      if (core_hold_seen) begin
        arm_settle <= 2'd0;
      end else if (arm_complete | arm_abort | arm_drop) begin
        arm_settle <= 2'd2;
      end else if (status_loaded & (arm_settle != 2'd0)) begin
        arm_settle <= arm_settle - 2'd1;
      end
    end
  end

  request_crossing u_arm_crossing (
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst        (mgmt_rst),
    .core_hold_seen  (core_hold_seen),
    .start           (arm_start),
    .ready           (arm_ready),
    .in_flight       (arm_in_flight),
    .complete        (arm_complete),
    .abort           (arm_abort),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .core_blocked    (core_blocked),
    .fire            (arm_fire),
    .finish          (arm_fire)
  );

  // tap command
  logic       tap_ready;
  logic       tap_start;
  logic       tap_complete;
  logic       tap_abort;
  logic       tap_fire;
  logic       tap_in_flight;
  logic       tap_drop;
  logic [7:0] tap_hold;

  assign tap_start = command_busy & tap_ready & ~core_reset_seen;
  assign tap_drop  = command_busy & ~tap_in_flight & core_reset_seen;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      tap_command  <= 8'd0;
      command_busy <= 1'b0;
    end else begin
      if (tap_write) begin
        tap_command  <= write_data[7:0];
        command_busy <= 1'b1;
      end else if (tap_complete | tap_abort | tap_drop) begin
        command_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (tap_start) begin
      tap_hold <= tap_command;
    end
  end

  request_crossing u_tap_crossing (
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst        (mgmt_rst),
    .core_hold_seen  (core_hold_seen),
    .start           (tap_start),
    .ready           (tap_ready),
    .in_flight       (tap_in_flight),
    .complete        (tap_complete),
    .abort           (tap_abort),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .core_blocked    (core_blocked),
    .fire            (tap_fire),
    .finish          (tap_done)
  );

  // memory request
  logic        read_ready;
  logic        read_start;
  logic        read_complete;
  logic        read_abort;
  logic        read_fire;
  logic        read_in_flight;
  logic        read_drop;
  logic [13:0] read_hold;
  logic [31:0] response_data;
  logic        response_refused;

  assign read_start = read_busy & read_ready & ~core_reset_seen;
  assign read_drop  = read_busy & ~read_in_flight & core_reset_seen;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      request_word      <= 8'd0;
      request_lane      <= 3'd0;
      request_memory    <= 3'd0;
      read_busy         <= 1'b0;
      read_refused_flag <= 1'b0;
      memory_data       <= 32'd0;
    end else begin
      if (request_write) begin
        request_word   <= write_data[15:8];
        request_lane   <= lane_field;
        request_memory <= memory_field;
        read_busy      <= 1'b1;
      end else if (read_complete | read_abort | read_drop) begin
        read_busy <= 1'b0;
      end
      if (read_abort | read_drop) begin
        read_refused_flag <= 1'b1;
      end else if (read_complete) begin
        read_refused_flag <= response_refused;
      end
      if (read_complete & ~response_refused) begin
        memory_data <= response_data;
      end
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (read_start) begin
      read_hold <= {request_memory, request_lane, request_word};
    end
  end

  request_crossing u_read_crossing (
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst        (mgmt_rst),
    .core_hold_seen  (core_hold_seen),
    .start           (read_start),
    .ready           (read_ready),
    .in_flight       (read_in_flight),
    .complete        (read_complete),
    .abort           (read_abort),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .core_blocked    (core_blocked),
    .fire            (read_fire),
    .finish          (read_done)
  );

  // status loop
  status_crossing #(
    .WIDTH (19)
  ) u_status_crossing (
    .mgmt_clk (mgmt_clk),
    .mgmt_rst (mgmt_rst),
    .clear    (core_hold_rise),
    .mirror   (status_mirror),
    .loaded   (status_loaded),
    .core_clk (core_clk),
    .core_rst (core_rst),
    .status   ({st_pairs_seen, st_capture_done, st_capture_busy, st_dd_mode})
  );

  // core side

  // core reset hold
  // requests stay blocked for 32 cycles after the core reset, long enough
  // for the management side to see the reset and withdraw what it had sent
  logic [4:0] hold_count;

  always_ff @(posedge core_clk) begin
    core_in_reset <= core_rst;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_hold  <= 1'b1;
      hold_count <= 5'd0;
    end else if (core_hold) begin
      hold_count <= hold_count + 5'd1;
      core_hold  <= hold_count != 5'd31;
    end
  end

  assign core_blocked = core_rst | core_hold;

  // core configuration, clocked only on a load or in reset
  logic core_config_clock;

  clock_gate u_core_config_gate (
    .clk         (core_clk),
    .enable      (config_load | core_rst),
    .test_enable (test_mode),
    .gated_clk   (core_config_clock)
  );

  always_ff @(posedge core_config_clock) begin
    if (core_rst) begin
      {cfg_frame_trigger, cfg_mu, cfg_freeze, cfg_force_dd} <= CONTROL_DEFAULT;
      cfg_switch_count <= SWITCH_COUNT_DEFAULT;
      cfg_weights      <= WEIGHTS_DEFAULT;
      cfg_cma_radius   <= CMA_RADIUS_DEFAULT;
      cfg_dd_amplitude <= DD_AMPLITUDE_DEFAULT;
    end else begin
      {cfg_frame_trigger, cfg_mu, cfg_freeze, cfg_force_dd} <= config_hold[63:58];
      cfg_switch_count <= config_hold[57:42];
      cfg_weights      <= config_hold[41:22];
      cfg_cma_radius   <= config_hold[21:6];
      cfg_dd_amplitude <= config_hold[5:0];
    end
  end

  // command pulses
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cmd_arm         <= 1'b0;
      cmd_tap_store   <= 1'b0;
      cmd_tap_restore <= 1'b0;
      cmd_read        <= 1'b0;
    end else begin
      cmd_arm         <= arm_fire;
      cmd_tap_store   <= tap_fire & (tap_hold[1:0] == OPERATION_STORE);
      cmd_tap_restore <= tap_fire & (tap_hold[1:0] == OPERATION_RESTORE);
      cmd_read        <= read_fire;
    end
  end

  // command fields, held until the next command of their kind
  always_ff @(posedge core_clk) begin
    if (tap_fire) begin
      cmd_tap_slot <= tap_hold[7:2];
    end
    if (read_fire) begin
      {cmd_read_memory, cmd_read_lane, cmd_read_word} <= read_hold;
    end
  end

  // read response, held for the management side until the next read
  always_ff @(posedge core_clk) begin
    if (read_done & ~core_blocked) begin
      response_data    <= read_data;
      response_refused <= read_refused;
    end
  end

endmodule
