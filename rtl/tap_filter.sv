module tap_filter #(
  parameter int TAPS = 3,
  parameter logic RESET_CENTRE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,
  input  logic                    enable,
  input  logic                    load,
  input  logic [32*TAPS-1:0]      load_value,
  input  logic [2:0]              mu,
  input  logic [2:0]              mu_stage,
  input  logic [15:0]             error,
  input  logic [12*(TAPS+1)-1:0]  symbols,
  output logic [32*TAPS-1:0]      accumulators,
  output logic [24*TAPS-1:0]      tap_code
);

  // error: four bits each, earlier I, earlier Q, later I, later Q
  // symbols: newest first, six bits I then six bits Q
  localparam int CENTRE = (TAPS - 1) / 2;
  // |q| <= 8 and |g| <= 32, so four products and the rounding term stay
  // within 12 bits
  localparam int WIDTH = 12;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // The step is ((G << mu) + 8) >> 4. For mu up to 3 the rounding term is
  // added to G before the shift, and above that it falls below the kept bits.
  // The rounding term takes mu at edge e+23 and the shift takes mu_stage, the
  // same value registered at that edge, so each pair uses one mu.
  logic [3:0] rounding;

  assign rounding = {mu == 3'd0, mu == 3'd1, mu == 3'd2, mu == 3'd3};

  // Booth codes of the errors, {Q later, I later, Q earlier, I earlier}
  logic [23:0] error_code;

  for (genvar index = 0; index < 4; index++) begin : gen_error_code
    booth_recoder #(.WIDTH(4)) u_code (
      .value(error[4*index +: 4]),
      .code(error_code[6*index +: 6])
    );
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
    for (genvar part = 0; part < 2; part++) begin : gen_part
      localparam logic [15:0] RESET_VALUE = (RESET_CENTRE && tap == CENTRE && part == 0) ? 16'h4000 : 16'h0000;
      logic [23:0] code;
      logic [23:0] multiplicand;
      logic [2*WIDTH-1:0] pair;
      logic [2*WIDTH-1:0] pair_stage;
      logic [WIDTH-1:0] gradient;
      logic [14:0] step;
      logic [14:0] step_stage;
      logic [16:0] sum;
      logic [15:0] limited;
      logic [15:0] accumulator;

      // Real part: qI gI + qQ gQ. Imaginary part: qQ gI - qI gQ. Two terms a slot.
      for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
        localparam int INDEX = 1 - slot + tap;
        for (genvar half = 0; half < 2; half++) begin : gen_half
          localparam int TERM = 2 * slot + half;
          localparam int ERROR_PART = half ^ part;
          assign code[6*TERM +: 6] = error_code[12*slot+6*ERROR_PART +: 6];
          assign multiplicand[6*TERM +: 6] = symbols[12*INDEX+6*half +: 6];
        end
      end

      // gradient products, edge e+23
      booth_sum #(
        .TERMS(4),
        .DIGITS(2),
        .IN_WIDTH(6),
        .WIDTH(WIDTH),
        .NEGATE(part == 1 ? 4'b1010 : 4'b0000),
        .ADDEND_WIDTH(4)
      ) u_sum (
        .clk(clk),
        .code(code),
        .multiplicand(multiplicand),
        .addend(rounding),
        .pair(pair)
      );

      always_ff @(posedge clk) begin
        pair_stage <= pair;
      end

      // sum over both slots and step shift, edge e+24
      assign gradient = pair_stage[WIDTH-1:0] + pair_stage[2*WIDTH-1:WIDTH];

      // the rounding term is already in G, so the four low bits are dropped
      /* verilator lint_off UNUSEDSIGNAL */
      logic [18:0] shifted;
      /* verilator lint_on UNUSEDSIGNAL */

      assign shifted = {{7{gradient[WIDTH-1]}}, gradient} << mu_stage;
      assign step = shifted[18:4];

      always_ff @(posedge clk) begin
        step_stage <= step;
      end

      // saturating accumulator, edge e+25
      assign sum = {accumulator[15], accumulator} + {{2{step_stage[14]}}, step_stage};
      assign limited = (sum[16] == sum[15]) ? sum[15:0] : {sum[16], {15{~sum[16]}}};

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          accumulator <= RESET_VALUE;
        end else if (load) begin
          accumulator <= load_value[32*tap+16*part +: 16];
        end else begin
          accumulator <= limited;
        end
      end

      assign accumulators[32*tap+16*part +: 16] = accumulator;

      // The tap is recoded once here and registered before it fans out to
      // both symbol lanes of the filter.
      logic [11:0] tap_code_next;

      booth_recoder #(.WIDTH(8)) u_tap_code (
        .value(accumulator[15:8]),
        .code(tap_code_next)
      );

      always_ff @(posedge clk) begin
        tap_code[24*tap+12*part +: 12] <= tap_code_next;
      end
    end
  end

endmodule
