module ashburton_mimo #(
  parameter int TAPS = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  input  logic [47:0]  sample_data,
  input  logic         sample_valid,
  input  logic         sample_frame,

  output logic [47:0]  soft_data,
  output logic         soft_valid,
  output logic         soft_frame,

  input  logic [255:0] fec_bus_in,
  output logic [255:0] fec_bus_out,

  input  logic [7:0]   mgmt_in_data,
  input  logic         mgmt_in_valid,
  input  logic         mgmt_in_last,
  output logic [7:0]   mgmt_out_data,
  output logic         mgmt_out_valid,
  output logic         mgmt_out_last,

  input  logic         test_mode,
  // scan ports are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // resets
  logic core_rst;
  logic mgmt_rst;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  reset_sync u_mgmt_reset_sync (
    .clk       (mgmt_clk),
    .rst_n_in  (mgmt_rst_n),
    .test_mode (test_mode),
    .rst_out   (mgmt_rst)
  );

  // through-bus
  bus_pipeline u_bus_pipeline (
    .clk     (core_clk),
    .bus_in  (fec_bus_in),
    .bus_out (fec_bus_out)
  );

  // configuration and commands
  logic        cfg_force_dd;
  logic        cfg_freeze;
  logic [2:0]  cfg_mu;
  logic        cfg_frame_trigger;
  logic [15:0] cfg_switch_count;
  logic [19:0] cfg_weights;
  logic [15:0] cfg_cma_radius;
  logic [5:0]  cfg_dd_amplitude;
  logic        cmd_arm;
  logic        cmd_tap_store;
  logic        cmd_tap_restore;
  logic [5:0]  cmd_tap_slot;
  logic        cmd_read;
  logic [2:0]  cmd_read_memory;
  logic [7:0]  cmd_read_word;
  logic [2:0]  cmd_read_lane;

  // responses and status
  logic        tap_done;
  logic        tap_read_done;
  logic [31:0] tap_read_data;
  logic        capture_read_done;
  logic        capture_read_refused;
  logic [31:0] capture_read_data;
  logic        read_done;
  logic [31:0] read_data;
  logic        st_dd_mode;
  logic        st_capture_busy;
  logic        st_capture_done;
  logic [15:0] st_pairs_seen;

  // both units drive zeros when they are not answering
  assign read_done = tap_read_done | capture_read_done;
  assign read_data = tap_read_data | capture_read_data;

  // input stage
  logic        north_valid;
  logic        north_frame;
  logic [47:0] north_data;
  logic        south_valid;
  logic        south_frame;
  logic [47:0] south_data;

  sample_input u_sample_input (
    .clk          (core_clk),
    .rst          (core_rst),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_frame (sample_frame),
    .north_valid  (north_valid),
    .north_frame  (north_frame),
    .north_data   (north_data),
    .south_valid  (south_valid),
    .south_frame  (south_frame),
    .south_data   (south_data)
  );

  // butterfly filters
  logic [48*TAPS-1:0] tap_code_x;
  logic [48*TAPS-1:0] tap_code_y;
  logic               fir_valid;
  logic               fir_frame;
  logic [31:0]        fir_x;
  logic [31:0]        fir_y;

  butterfly_fir #(
    .TAPS (TAPS)
  ) u_fir_x (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (north_valid),
    .in_frame  (north_frame),
    .in_data   (north_data),
    .tap_code  (tap_code_x),
    .out_valid (fir_valid),
    .out_frame (fir_frame),
    .out_data  (fir_x)
  );

  // the south filter carries the same valid and frame bits as the north one
  /* verilator lint_off PINCONNECTEMPTY */
  butterfly_fir #(
    .TAPS (TAPS)
  ) u_fir_y (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (south_valid),
    .in_frame  (south_frame),
    .in_data   (south_data),
    .tap_code  (tap_code_y),
    .out_valid (),
    .out_frame (),
    .out_data  (fir_y)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // phase estimator
  logic        phase_valid;
  logic        phase_frame;
  logic [19:0] phase;
  logic [13:0] phase_cosine;
  logic [13:0] phase_sine;

  phase_estimator u_phase_estimator (
    .clk         (core_clk),
    .rst         (core_rst),
    .cfg_weights (cfg_weights),
    .in_valid    (fir_valid),
    .in_frame    (fir_frame),
    .in_x        (fir_x),
    .in_y        (fir_y),
    .out_valid   (phase_valid),
    .out_frame   (phase_frame),
    .out_phase   (phase),
    .out_cosine  (phase_cosine),
    .out_sine    (phase_sine)
  );

  // derotator, slicer and soft-decision pin registers
  logic [31:0] post_x;
  logic [31:0] post_y;
  logic        loop_valid_next;
  logic        loop_valid;
  logic        loop_frame;
  logic [19:0] loop_phase;
  logic [31:0] loop_error;

  derotator u_derotator (
    .clk              (core_clk),
    .rst              (core_rst),
    .cfg_dd_amplitude (cfg_dd_amplitude),
    .fir_x            (fir_x),
    .fir_y            (fir_y),
    .phase_valid      (phase_valid),
    .phase_frame      (phase_frame),
    .phase            (phase),
    .phase_cosine     (phase_cosine),
    .phase_sine       (phase_sine),
    .post_x           (post_x),
    .post_y           (post_y),
    .soft_valid       (soft_valid),
    .soft_frame       (soft_frame),
    .soft_data        (soft_data),
    .loop_valid_next  (loop_valid_next),
    .loop_valid       (loop_valid),
    .loop_frame       (loop_frame),
    .loop_phase       (loop_phase),
    .loop_error       (loop_error)
  );

  // tap update
  logic [63:0] trace_word;

  tap_update #(
    .TAPS (TAPS)
  ) u_tap_update (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .cfg_force_dd     (cfg_force_dd),
    .cfg_freeze       (cfg_freeze),
    .cfg_mu           (cfg_mu),
    .cfg_switch_count (cfg_switch_count),
    .cfg_cma_radius   (cfg_cma_radius),
    .history_valid    (north_valid),
    .history_frame    (north_frame),
    .history_x        ({north_data[35:24], north_data[11:0]}),
    .history_y        ({south_data[47:36], south_data[23:12]}),
    .fir_x            (fir_x),
    .fir_y            (fir_y),
    .loop_valid_next  (loop_valid_next),
    .loop_valid       (loop_valid),
    .loop_frame       (loop_frame),
    .loop_phase       (loop_phase),
    .loop_error       (loop_error),
    .tap_code_x       (tap_code_x),
    .tap_code_y       (tap_code_y),
    .trace_word       (trace_word),
    .st_dd_mode       (st_dd_mode),
    .st_pairs_seen    (st_pairs_seen),
    .cmd_tap_store    (cmd_tap_store),
    .cmd_tap_restore  (cmd_tap_restore),
    .cmd_tap_slot     (cmd_tap_slot),
    .cmd_read         (cmd_read),
    .cmd_read_memory  (cmd_read_memory),
    .cmd_read_word    (cmd_read_word),
    .cmd_read_lane    (cmd_read_lane),
    .tap_done         (tap_done),
    .read_done        (tap_read_done),
    .read_data        (tap_read_data)
  );

  // capture and trace
  capture_control u_capture_control (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_mode         (test_mode),
    .cmd_arm           (cmd_arm),
    .cfg_frame_trigger (cfg_frame_trigger),
    .cmd_read          (cmd_read),
    .cmd_read_memory   (cmd_read_memory),
    .cmd_read_word     (cmd_read_word),
    .cmd_read_lane     (cmd_read_lane),
    .read_done         (capture_read_done),
    .read_refused      (capture_read_refused),
    .read_data         (capture_read_data),
    .pre_valid         (fir_valid),
    .pre_frame         (fir_frame),
    .pre_x             (fir_x),
    .pre_y             (fir_y),
    .post_x            (post_x),
    .post_y            (post_y),
    .trace_word        (trace_word),
    .st_capture_busy   (st_capture_busy),
    .st_capture_done   (st_capture_done)
  );

  // management
  mgmt_handler #(
    .TAPS (TAPS)
  ) u_mgmt_handler (
    .mgmt_clk          (mgmt_clk),
    .mgmt_rst          (mgmt_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .test_mode         (test_mode),
    .mgmt_in_data      (mgmt_in_data),
    .mgmt_in_valid     (mgmt_in_valid),
    .mgmt_in_last      (mgmt_in_last),
    .mgmt_out_data     (mgmt_out_data),
    .mgmt_out_valid    (mgmt_out_valid),
    .mgmt_out_last     (mgmt_out_last),
    .cfg_force_dd      (cfg_force_dd),
    .cfg_freeze        (cfg_freeze),
    .cfg_mu            (cfg_mu),
    .cfg_frame_trigger (cfg_frame_trigger),
    .cfg_switch_count  (cfg_switch_count),
    .cfg_weights       (cfg_weights),
    .cfg_cma_radius    (cfg_cma_radius),
    .cfg_dd_amplitude  (cfg_dd_amplitude),
    .cmd_arm           (cmd_arm),
    .cmd_tap_store     (cmd_tap_store),
    .cmd_tap_restore   (cmd_tap_restore),
    .cmd_tap_slot      (cmd_tap_slot),
    .cmd_read          (cmd_read),
    .cmd_read_memory   (cmd_read_memory),
    .cmd_read_word     (cmd_read_word),
    .cmd_read_lane     (cmd_read_lane),
    .tap_done          (tap_done),
    .read_done         (read_done),
    .read_refused      (capture_read_refused),
    .read_data         (read_data),
    .st_dd_mode        (st_dd_mode),
    .st_capture_busy   (st_capture_busy),
    .st_capture_done   (st_capture_done),
    .st_pairs_seen     (st_pairs_seen)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
