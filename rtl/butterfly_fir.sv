module butterfly_fir #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic                 in_frame,
  input  logic [47:0]          in_data,
  input  logic [48*TAPS-1:0]   tap_code,
  output logic                 out_valid,
  output logic                 out_frame,
  output logic [31:0]          out_data
);

  localparam int PAIRS = TAPS / 2;
  localparam int SYMBOLS = TAPS + 1;
  localparam int TERMS = 4 * TAPS;
  // |x| <= 32 and |h| <= 128, so the 4 * TAPS products and the rounding term
  // stay within 17 bits for TAPS up to 3
  localparam int WIDTH = TAPS > 3 ? 18 : 17;
  localparam int FIRST_ROWS = TAPS > 3 ? 8 : 6;
  localparam logic [TERMS-1:0] SUBTRACT_IMAGINARY = {(2 * TAPS){2'b10}};

  // delay line of valid pairs
  logic [47:0] line_data [PAIRS];
  logic [PAIRS-1:0] line_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else if (in_valid) begin
      line_valid <= PAIRS'({line_valid, 1'b1});
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      line_data[0] <= in_data;
      for (int pair = 1; pair < PAIRS; pair++) begin
        line_data[pair] <= line_data[pair-1];
      end
    end
  end

  // symbols of each input, newest first, six bits I then six bits Q
  logic [12*SYMBOLS-1:0] symbols [2];

  for (genvar source = 0; source < 2; source++) begin : gen_source
    for (genvar index = 0; index < SYMBOLS; index++) begin : gen_symbol
      localparam int PAIR = index / 2;
      localparam int FIELD = 2 * (1 - index % 2) + source;
      if (PAIR == 0) begin : gen_current
        assign symbols[source][12*index +: 12] = in_data[12*FIELD +: 12];
      end else begin : gen_delayed
        assign symbols[source][12*index +: 12] = line_valid[PAIR-1] ? line_data[PAIR-1][12*FIELD +: 12] : '0;
      end
    end
  end

  logic [3:0] valid_stage;
  logic [3:0] frame_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      frame_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:0], in_valid};
      frame_stage <= {frame_stage[2:0], in_frame};
    end
  end

  assign out_valid = valid_stage[3];
  assign out_frame = frame_stage[3];

  // one sum of products for each slot and component
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    for (genvar part = 0; part < 2; part++) begin : gen_part
      logic [6*TERMS-1:0] multiplicand;
      logic [2*WIDTH-1:0] second;
      logic [2*WIDTH-1:0] second_stage;
      // the bits below the rounding point only carry into the kept ones
      /* verilator lint_off UNUSEDSIGNAL */
      logic [WIDTH-1:0] total;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [WIDTH-7:0] scaled_stage;
      logic [7:0] limited;

      for (genvar source = 0; source < 2; source++) begin : gen_source
        for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
          for (genvar half = 0; half < 2; half++) begin : gen_half
            localparam int TERM = 2 * (TAPS * source + tap) + half;
            localparam int INDEX = 1 - slot + tap;
            localparam int COMPONENT = half ^ part;
            assign multiplicand[6*TERM +: 6] = symbols[source][12*INDEX+6*COMPONENT +: 6];
          end
        end
      end

      // product stages, edges e+2 and e+3
      booth_sum #(
        .TERMS(TERMS),
        .DIGITS(4),
        .IN_WIDTH(6),
        .WIDTH(WIDTH),
        .NEGATE(part == 0 ? SUBTRACT_IMAGINARY : '0),
        .OFFSET(WIDTH'(32)),
        .STAGE_ROWS(FIRST_ROWS)
      ) u_sum (
        .clk(clk),
        .code(tap_code),
        .multiplicand(multiplicand),
        .addend(1'b0),
        .pair(second)
      );

      always_ff @(posedge clk) begin
        second_stage <= second;
      end

      // sum, edge e+4, keeping the bits above the rounding point
      assign total = second_stage[WIDTH-1:0] + second_stage[2*WIDTH-1:WIDTH];

      always_ff @(posedge clk) begin
        scaled_stage <= total[WIDTH-1:6];
      end

      // saturation, edge e+5
      assign limited = (scaled_stage[WIDTH-7:7] == {(WIDTH - 13){scaled_stage[7]}}) ? scaled_stage[7:0]
                     : {scaled_stage[WIDTH-7], {7{~scaled_stage[WIDTH-7]}}};

      always_ff @(posedge clk) begin
        out_data[16*slot+8*part +: 8] <= limited;
      end
    end
  end

endmodule
