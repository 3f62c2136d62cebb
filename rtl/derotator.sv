module derotator (
  input  logic        clk,
  input  logic        rst,
  input  logic [5:0]  cfg_dd_amplitude,
  input  logic [31:0] fir_x,
  input  logic [31:0] fir_y,
  input  logic        phase_valid,
  input  logic        phase_frame,
  input  logic [19:0] phase,
  input  logic [13:0] phase_cosine,
  input  logic [13:0] phase_sine,
  output logic [31:0] post_x,
  output logic [31:0] post_y,
  output logic        soft_valid,
  output logic        soft_frame,
  output logic [47:0] soft_data,
  output logic        loop_valid_next,
  output logic        loop_valid,
  output logic        loop_frame,
  output logic [19:0] loop_phase,
  output logic [31:0] loop_error
);

  localparam int FIR_DELAY = 11;

  // FIR output waits for its phase, edges e+6 to e+16
  logic [63:0] fir_line [FIR_DELAY];

  always_ff @(posedge clk) begin
    fir_line[0] <= {fir_y, fir_x};
    for (int stage = 1; stage < FIR_DELAY; stage++) begin
      fir_line[stage] <= fir_line[stage-1];
    end
  end

  // valid, frame and phase of edges e+17 to e+21
  logic [4:0] valid_stage;
  logic [4:0] frame_stage;
  logic [19:0] phase_line [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      frame_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[3:0], phase_valid};
      frame_stage <= {frame_stage[3:0], phase_frame};
    end
  end

  always_ff @(posedge clk) begin
    phase_line[0] <= phase;
    for (int stage = 1; stage < 5; stage++) begin
      phase_line[stage] <= phase_line[stage-1];
    end
  end

  assign loop_valid_next = valid_stage[3];
  assign loop_valid = valid_stage[4];
  assign loop_frame = frame_stage[4];
  assign loop_phase = phase_line[4];

  // Booth codes of C[p] and S[p] for each slot, {S, C}. The quadrant swaps
  // the magnitudes and sets the signs, and a negative value is coded by
  // turning the sign of every digit.
  logic [23:0] rotation [2];
  logic [23:0] rotation_code [2];
  logic [23:0] rotation_held [2];
  logic [23:0] rotation_late [2];

  for (genvar slot = 0; slot < 2; slot++) begin : gen_rotation
    logic [1:0] quadrant;
    logic [6:0] cosine;
    logic [6:0] sine;
    logic [11:0] cosine_code;
    logic [11:0] sine_code;
    logic cosine_negative;
    logic sine_negative;

    assign quadrant = phase[10*slot+8 +: 2];
    assign cosine = quadrant[0] ? phase_sine[7*slot +: 7] : phase_cosine[7*slot +: 7];
    assign sine = quadrant[0] ? phase_cosine[7*slot +: 7] : phase_sine[7*slot +: 7];
    assign cosine_negative = quadrant[1] ^ quadrant[0];
    assign sine_negative = quadrant[1];

    booth_recoder #(.WIDTH(8)) u_cosine (
      .value({1'b0, cosine}),
      .code(cosine_code)
    );

    booth_recoder #(.WIDTH(8)) u_sine (
      .value({1'b0, sine}),
      .code(sine_code)
    );

    assign rotation[slot] = {sine_code ^ {4{2'b00, sine_negative}}, cosine_code ^ {4{2'b00, cosine_negative}}};

    always_ff @(posedge clk) begin
      rotation_code[slot] <= rotation[slot];
      rotation_held[slot] <= rotation_code[slot];
      rotation_late[slot] <= rotation_held[slot];
    end
  end

  // derotation, edges e+17 and e+18
  // rI = yI C + yQ S and rQ = yQ C - yI S, rounded and saturated
  logic [31:0] rotated [2];

  for (genvar polarization = 0; polarization < 2; polarization++) begin : gen_derotate
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      for (genvar part = 0; part < 2; part++) begin : gen_part
        logic [15:0] symbol;
        logic [2*16-1:0] pair;
        logic [2*16-1:0] pair_stage;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [15:0] total;
        /* verilator lint_on UNUSEDSIGNAL */

        logic [15:0] terms;

        assign symbol = fir_line[FIR_DELAY-1][32*polarization+16*slot +: 16];

        if (part == 0) begin : gen_real
          assign terms = symbol;
        end else begin : gen_imaginary
          assign terms = {symbol[7:0], symbol[15:8]};
        end

        booth_sum #(
          .TERMS(2),
          .DIGITS(4),
          .IN_WIDTH(8),
          .WIDTH(16),
          .NEGATE(part == 1 ? 2'b10 : 2'b00),
          .OFFSET(16'd64)
        ) u_sum (
          .clk(clk),
          .code(rotation[slot]),
          .multiplicand(terms),
          .addend(1'b0),
          .pair(pair)
        );

        always_ff @(posedge clk) begin
          pair_stage <= pair;
        end

        assign total = pair_stage[15:0] + pair_stage[31:16];

        always_ff @(posedge clk) begin
          rotated[polarization][16*slot+8*part +: 8] <= (total[15] == total[14]) ? total[14:7] : {total[15], {7{~total[15]}}};
        end
      end
    end
  end

  assign post_x = rotated[0];
  assign post_y = rotated[1];

  // soft decisions and decision error in the derotated frame, edge e+19
  logic [8:0] distance [2][2][2];
  logic [47:0] decisions;

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_valid <= 1'b0;
      soft_frame <= 1'b0;
      soft_data <= '0;
    end else begin
      soft_valid <= valid_stage[1];
      soft_frame <= valid_stage[1] & frame_stage[1];
      soft_data <= valid_stage[1] ? decisions : '0;
    end
  end

  for (genvar polarization = 0; polarization < 2; polarization++) begin : gen_decide
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      for (genvar part = 0; part < 2; part++) begin : gen_part
        logic [7:0] value;
        logic [5:0] decided;
        logic [8:0] decision;

        assign value = rotated[polarization][16*slot+8*part +: 8];
        assign decided = (value[7:5] == {3{value[5]}}) ? value[5:0] : {value[7], {5{~value[7]}}};
        assign decision = value[7] ? -{3'd0, cfg_dd_amplitude} : {3'd0, cfg_dd_amplitude};

        assign decisions[24*slot+12*polarization+6*part +: 6] = decided;

        always_ff @(posedge clk) begin
          distance[polarization][slot][part] <= decision - {value[7], value};
        end
      end
    end
  end

  // error turned back by the phase, edges e+20 and e+21
  // eI = uI C - uQ S and eQ = uQ C + uI S, rounded and clamped to -8..7
  for (genvar polarization = 0; polarization < 2; polarization++) begin : gen_error
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      for (genvar part = 0; part < 2; part++) begin : gen_part
        logic [17:0] terms;
        logic [2*16-1:0] pair;
        logic [2*16-1:0] pair_stage;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [15:0] total;
        /* verilator lint_on UNUSEDSIGNAL */

        assign terms = {distance[polarization][slot][1-part], distance[polarization][slot][part]};

        booth_sum #(
          .TERMS(2),
          .DIGITS(4),
          .IN_WIDTH(9),
          .WIDTH(16),
          .NEGATE(part == 0 ? 2'b10 : 2'b00),
          .OFFSET(16'd64)
        ) u_sum (
          .clk(clk),
          .code(rotation_late[slot]),
          .multiplicand(terms),
          .addend(1'b0),
          .pair(pair)
        );

        always_ff @(posedge clk) begin
          pair_stage <= pair;
        end

        assign total = pair_stage[15:0] + pair_stage[31:16];

        always_ff @(posedge clk) begin
          loop_error[16*slot+8*polarization+4*part +: 4] <= (total[15:10] == {6{total[10]}}) ? total[10:7] : {total[15], {3{~total[15]}}};
        end
      end
    end
  end

endmodule
