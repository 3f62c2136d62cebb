module tap_update #(
  parameter int TAPS = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  input  logic                cfg_force_dd,
  input  logic                cfg_freeze,
  input  logic [2:0]          cfg_mu,
  input  logic [15:0]         cfg_switch_count,
  input  logic [15:0]         cfg_cma_radius,

  input  logic                history_valid,
  input  logic                history_frame,
  input  logic [23:0]         history_x,
  input  logic [23:0]         history_y,

  input  logic [31:0]         fir_x,
  input  logic [31:0]         fir_y,

  input  logic                loop_valid_next,
  input  logic                loop_valid,
  input  logic                loop_frame,
  input  logic [19:0]         loop_phase,
  input  logic [31:0]         loop_error,

  output logic [48*TAPS-1:0]  tap_code_x,
  output logic [48*TAPS-1:0]  tap_code_y,
  output logic [63:0]         trace_word,
  output logic                st_dd_mode,
  output logic [15:0]         st_pairs_seen,

  input  logic                cmd_tap_store,
  input  logic                cmd_tap_restore,
  input  logic [5:0]          cmd_tap_slot,
  input  logic                cmd_read,
  input  logic [2:0]          cmd_read_memory,
  // the tap store has 64 words, so the word number is taken modulo 64
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          cmd_read_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]          cmd_read_lane,
  output logic                tap_done,
  output logic                read_done,
  output logic [31:0]         read_data
);

  localparam int PAIRS = TAPS / 2;
  localparam int SYMBOLS = TAPS + 1;
  localparam int TAP_BITS = TAPS == 2 ? 16 : TAPS == 3 ? 10 : 8;
  localparam int CMA_DELAY = 12;
  localparam logic [4:0] HISTORY_OFFSET = 5'd13;

  // input history, written at edge e+2 and read at edge e+21, each only for a
  // valid pair
  logic [4:0] write_address;
  // the frame marker of a word is kept but not needed on the way back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] history_read_x;
  logic [25:0] history_read_y;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 5'd1;
    end
  end

  sram_hist u_hist_x (
    .clk(clk),
    .test_mode(test_mode),
    .wr_enable(history_valid),
    .wr_addr(write_address),
    .wr_data({history_frame, history_valid, history_x}),
    .rd_enable(loop_valid_next),
    .rd_addr(write_address + HISTORY_OFFSET),
    .rd_data(history_read_x)
  );

  sram_hist u_hist_y (
    .clk(clk),
    .test_mode(test_mode),
    .wr_enable(history_valid),
    .wr_addr(write_address),
    .wr_data({history_frame, history_valid, history_y}),
    .rd_enable(loop_valid_next),
    .rd_addr(write_address + HISTORY_OFFSET),
    .rd_data(history_read_y)
  );

  // A word counts only when the pipeline carries a valid pair in the same
  // slot, so words written before a core reset are never used.
  logic history_hit;
  logic current_valid;
  logic [23:0] current_x;
  logic [23:0] current_y;

  assign history_hit = loop_valid & history_read_x[24] & history_read_y[24];

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= history_hit;
    end
  end

  always_ff @(posedge clk) begin
    current_x <= history_hit ? history_read_x[23:0] : '0;
    current_y <= history_hit ? history_read_y[23:0] : '0;
  end

  // previous valid words for the older taps
  logic [23:0] previous_x [PAIRS];
  logic [23:0] previous_y [PAIRS];
  logic [PAIRS-1:0] previous_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= '0;
    end else if (current_valid) begin
      previous_valid <= PAIRS'({previous_valid, 1'b1});
    end
  end

  always_ff @(posedge clk) begin
    if (current_valid) begin
      previous_x[0] <= current_x;
      previous_y[0] <= current_y;
      for (int pair = 1; pair < PAIRS; pair++) begin
        previous_x[pair] <= previous_x[pair-1];
        previous_y[pair] <= previous_y[pair-1];
      end
    end
  end

  // symbols of each input, newest first
  logic [12*SYMBOLS-1:0] symbols_x;
  logic [12*SYMBOLS-1:0] symbols_y;

  for (genvar index = 0; index < SYMBOLS; index++) begin : gen_symbol
    localparam int PAIR = index / 2;
    localparam int FIELD = 1 - index % 2;
    if (PAIR == 0) begin : gen_current
      assign symbols_x[12*index +: 12] = current_x[12*FIELD +: 12];
      assign symbols_y[12*index +: 12] = current_y[12*FIELD +: 12];
    end else begin : gen_previous
      assign symbols_x[12*index +: 12] = previous_valid[PAIR-1] ? previous_x[PAIR-1][12*FIELD +: 12] : '0;
      assign symbols_y[12*index +: 12] = previous_valid[PAIR-1] ? previous_y[PAIR-1][12*FIELD +: 12] : '0;
    end
  end

  // constant-modulus error, edges e+6 to e+9, delayed to edge e+21
  logic [15:0] cma_x;
  logic [15:0] cma_y;
  logic [31:0] cma_line [CMA_DELAY];

  cma_error u_cma_x (
    .clk(clk),
    .radius(cfg_cma_radius),
    .symbols(fir_x),
    .error(cma_x)
  );

  cma_error u_cma_y (
    .clk(clk),
    .radius(cfg_cma_radius),
    .symbols(fir_y),
    .error(cma_y)
  );

  always_ff @(posedge clk) begin
    cma_line[0] <= {cma_y[15:8], cma_x[15:8], cma_y[7:0], cma_x[7:0]};
    for (int stage = 1; stage < CMA_DELAY; stage++) begin
      cma_line[stage] <= cma_line[stage-1];
    end
  end

  function automatic logic [15:0] negate(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : -value;
  endfunction

  // mode and error selection, edge e+22
  // The mode is decided a cycle ahead from the count that the next pair
  // will see, so the select is a register.
  logic [15:0] pairs_seen;
  logic [15:0] pairs_next;
  logic dd_mode;
  logic y_adapt;
  logic y_loaded;
  logic error_valid;
  logic error_y_adapt;
  logic error_y_load;
  logic error_frame;
  logic error_mode;
  logic [19:0] error_phase;
  logic [31:0] error_value;

  assign pairs_next = pairs_seen + {15'd0, loop_valid & (pairs_seen != 16'hffff)};

  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_seen <= '0;
      dd_mode <= 1'b0;
      y_adapt <= 1'b0;
      y_loaded <= 1'b0;
      error_valid <= 1'b0;
      error_y_adapt <= 1'b0;
      error_y_load <= 1'b0;
    end else begin
      pairs_seen <= pairs_next;
      dd_mode <= cfg_force_dd | (pairs_next >= cfg_switch_count);
      y_adapt <= pairs_next >= {1'b0, cfg_switch_count[15:1]};
      y_loaded <= y_loaded | (loop_valid & y_adapt);
      error_valid <= loop_valid;
      error_y_adapt <= y_adapt;
      error_y_load <= loop_valid & y_adapt & ~y_loaded;
    end
  end

  always_ff @(posedge clk) begin
    error_frame <= loop_frame;
    error_mode <= dd_mode;
    error_phase <= loop_phase;
    error_value <= dd_mode ? loop_error : cma_line[CMA_DELAY-1];
  end

  assign st_dd_mode = dd_mode;
  assign st_pairs_seen = pairs_seen;
  assign trace_word = {10'd0, error_frame, error_mode, error_value, error_phase};

  // gradient valid at edges e+23 and e+24
  logic gradient_valid;
  logic gradient_apply;
  logic gradient_y_adapt;
  logic apply_y_adapt;
  logic gradient_y_load;
  logic apply_y_load;
  logic [2:0] gradient_mu;

  // the mu that each pair's rounding term took at edge e+23, for its shift at
  // edge e+24
  always_ff @(posedge clk) begin
    gradient_mu <= cfg_mu;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gradient_valid <= 1'b0;
      gradient_apply <= 1'b0;
      gradient_y_adapt <= 1'b0;
      apply_y_adapt <= 1'b0;
      gradient_y_load <= 1'b0;
      apply_y_load <= 1'b0;
    end else begin
      gradient_valid <= error_valid;
      gradient_apply <= gradient_valid;
      gradient_y_adapt <= error_y_adapt;
      apply_y_adapt <= gradient_y_adapt;
      gradient_y_load <= error_y_load;
      apply_y_load <= gradient_y_load;
    end
  end

  // tap store: restore first, then store, then management read
  logic restore_pending;
  logic store_pending;
  logic read_pending;
  logic [5:0] tap_slot;
  logic [5:0] read_word;
  logic [2:0] read_lane;
  logic restore_grant;
  logic store_grant;
  logic read_grant;
  logic restore_load;
  logic read_taken;
  logic [255:0] store_word;
  logic [255:0] stored_word;

  assign restore_grant = restore_pending;
  assign store_grant = store_pending & ~restore_pending;
  assign read_grant = read_pending & ~restore_pending & ~store_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      restore_pending <= 1'b0;
      store_pending <= 1'b0;
      read_pending <= 1'b0;
      restore_load <= 1'b0;
      read_taken <= 1'b0;
      tap_done <= 1'b0;
      read_done <= 1'b0;
      read_data <= 32'd0;
    end else begin
      restore_pending <= (restore_pending & ~restore_grant) | cmd_tap_restore;
      store_pending <= (store_pending & ~store_grant) | cmd_tap_store;
      read_pending <= (read_pending & ~read_grant) | (cmd_read & (cmd_read_memory == 3'd5));
      restore_load <= restore_grant;
      read_taken <= read_grant;
      tap_done <= store_grant | restore_load;
      read_done <= read_taken;
      // zero when not answering, because the top ORs this with the capture response
      read_data <= read_taken ? stored_word[32*read_lane +: 32] : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_tap_store | cmd_tap_restore) begin
      tap_slot <= cmd_tap_slot;
    end
    if (cmd_read) begin
      read_word <= cmd_read_word[5:0];
      read_lane <= cmd_read_lane;
    end
  end

  logic [5:0] store_address;

  assign store_address = read_grant ? read_word : tap_slot;

  sram_tap_store u_tap_store (
    .clk(clk),
    .test_mode(test_mode),
    .ce(restore_grant | store_grant | read_grant),
    .we(store_grant),
    .addr(store_address),
    .wdata(store_word),
    .rdata(stored_word)
  );

  // accumulators of xx, xy, yx and yy
  // The y filters hold still until x has acquired and then start from the
  // orthogonal counterpart of the x filters, because from an equal mix of both
  // polarizations both outputs could otherwise settle on the same one.
  logic x_enable;
  logic y_enable;
  logic y_load;
  logic [32*TAPS-1:0] filter_accumulators [4];
  logic [32*TAPS-1:0] orthogonal [2];

  assign x_enable = rst | restore_load | (gradient_apply & ~cfg_freeze);
  assign y_load = apply_y_load & ~restore_load;
  assign y_enable = rst | restore_load | y_load | (gradient_apply & apply_y_adapt & ~cfg_freeze);

  // yx from -conj(xy) and yy from conj(xx), reversed about the centre tap
  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_orthogonal
    localparam int MIRROR = 2 * ((TAPS - 1) / 2) - tap;
    if (MIRROR >= 0 && MIRROR < TAPS) begin : gen_mirror
      assign orthogonal[0][32*tap +: 16] = negate(filter_accumulators[1][32*MIRROR +: 16]);
      assign orthogonal[0][32*tap+16 +: 16] = filter_accumulators[1][32*MIRROR+16 +: 16];
      assign orthogonal[1][32*tap +: 16] = filter_accumulators[0][32*MIRROR +: 16];
      assign orthogonal[1][32*tap+16 +: 16] = negate(filter_accumulators[0][32*MIRROR+16 +: 16]);
    end else begin : gen_outside
      assign orthogonal[0][32*tap +: 32] = '0;
      assign orthogonal[1][32*tap +: 32] = '0;
    end
  end

  for (genvar filter = 0; filter < 4; filter++) begin : gen_filter
    localparam int OUTPUT = filter / 2;
    logic [15:0] filter_error;
    logic [12*SYMBOLS-1:0] filter_symbols;
    // a tap set keeps only the upper bits of each accumulator
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32*TAPS-1:0] accumulators;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [32*TAPS-1:0] restore_value;
    logic [32*TAPS-1:0] load_value;
    logic [24*TAPS-1:0] filter_code;
    logic filter_enable;
    logic filter_load;

    assign filter_accumulators[filter] = accumulators;

    if (OUTPUT == 0) begin : gen_x
      assign filter_enable = x_enable;
      assign filter_load = restore_load;
      assign load_value = restore_value;
    end else begin : gen_y
      assign filter_enable = y_enable;
      assign filter_load = restore_load | y_load;
      assign load_value = restore_load ? restore_value : orthogonal[filter - 2];
    end

    assign filter_error = {error_value[16+8*OUTPUT +: 8], error_value[8*OUTPUT +: 8]};

    if (filter % 2 == 0) begin : gen_from_x
      assign filter_symbols = symbols_x;
    end else begin : gen_from_y
      assign filter_symbols = symbols_y;
    end

    for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
      for (genvar part = 0; part < 2; part++) begin : gen_part
        localparam int SLOT = 2 * (TAPS * filter + tap) + part;
        assign store_word[TAP_BITS*SLOT +: TAP_BITS] = accumulators[32*tap+16*part+16-TAP_BITS +: TAP_BITS];
        assign restore_value[32*tap+16*part +: 16] = 16'(stored_word[TAP_BITS*SLOT +: TAP_BITS]) << (16 - TAP_BITS);
      end
    end

    tap_filter #(
      .TAPS(TAPS),
      .RESET_CENTRE(filter == 0 || filter == 3)
    ) u_filter (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .enable(filter_enable),
      .load(filter_load),
      .load_value(load_value),
      .mu(cfg_mu),
      .mu_stage(gradient_mu),
      .error(filter_error),
      .symbols(filter_symbols),
      .accumulators(accumulators),
      .tap_code(filter_code)
    );
  end

  if (8 * TAPS * TAP_BITS < 256) begin : gen_spare
    assign store_word[255:8*TAPS*TAP_BITS] = '0;
  end

  assign tap_code_x = {gen_filter[1].filter_code, gen_filter[0].filter_code};
  assign tap_code_y = {gen_filter[3].filter_code, gen_filter[2].filter_code};

endmodule
