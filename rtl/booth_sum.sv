module booth_sum #(
  parameter int TERMS = 1,
  parameter int DIGITS = 4,
  parameter int IN_WIDTH = 6,
  parameter int WIDTH = 16,
  parameter logic [TERMS-1:0] NEGATE = '0,
  parameter logic [WIDTH-1:0] OFFSET = '0,
  parameter int ADDEND_WIDTH = 0,
  parameter int STAGE_ROWS = 0
) (
  input  logic                                         clk,
  input  logic [3*DIGITS*TERMS-1:0]                    code,
  input  logic [IN_WIDTH*TERMS-1:0]                    multiplicand,
  input  logic [(ADDEND_WIDTH > 0 ? ADDEND_WIDTH : 1)-1:0] addend,
  output logic [2*WIDTH-1:0]                           pair
);

  // rows: the digits of every term, one row of negation bits for each term,
  // and the addend
  localparam int DIGIT_ROWS = TERMS * DIGITS;
  localparam int ROWS = DIGIT_ROWS + TERMS + (ADDEND_WIDTH > 0 ? 1 : 0);

  // The sign bit of every digit row is inverted and its weight is taken back
  // in the constant, so no row is sign-extended.
  localparam logic [63:0] SIGN_WEIGHT = 64'(TERMS) * (64'd1 << IN_WIDTH) * (((64'd1 << (2 * DIGITS)) - 64'd1) / 64'd3);
  localparam logic [WIDTH-1:0] CONSTANT = OFFSET - SIGN_WEIGHT[WIDTH-1:0];

  function automatic logic [ROWS*WIDTH-1:0] occupied();
    logic [ROWS*WIDTH-1:0] mask;
    mask = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        for (int position = 2 * digit; position <= 2 * digit + IN_WIDTH && position < WIDTH; position++) begin
          mask[(DIGITS*term+digit)*WIDTH+position] = 1'b1;
        end
        if (2 * digit < WIDTH) mask[(DIGIT_ROWS+term)*WIDTH+2*digit] = 1'b1;
      end
    end
    for (int position = 0; position < ADDEND_WIDTH && position < WIDTH; position++) begin
      mask[(ROWS-1)*WIDTH+position] = 1'b1;
    end
    return mask;
  endfunction

  logic [ROWS*WIDTH-1:0] rows;

  for (genvar term = 0; term < TERMS; term++) begin : gen_term
    logic [IN_WIDTH-1:0] factor;
    logic [DIGITS-1:0] negative;
    logic [WIDTH-1:0] negation;

    assign factor = multiplicand[IN_WIDTH*term +: IN_WIDTH];

    for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
      logic [IN_WIDTH:0] magnitude;
      logic [IN_WIDTH:0] product;

      // the recoder never sets one and two together
      assign negative[digit] = code[3*(DIGITS*term+digit)] ^ NEGATE[term];
      assign magnitude = ({(IN_WIDTH + 1){code[3*(DIGITS*term+digit)+1]}} & {factor[IN_WIDTH-1], factor})
                       | ({(IN_WIDTH + 1){code[3*(DIGITS*term+digit)+2]}} & {factor, 1'b0});
      assign product = magnitude ^ {(IN_WIDTH + 1){negative[digit]}};
      assign rows[(DIGITS*term+digit)*WIDTH +: WIDTH] = WIDTH'({~product[IN_WIDTH], product[IN_WIDTH-1:0]}) << (2 * digit);
    end

    // the carry-in of a negated digit sits under its lowest bit
    for (genvar position = 0; position < WIDTH; position++) begin : gen_negation
      if (position % 2 == 0 && position / 2 < DIGITS) begin : gen_bit
        assign negation[position] = negative[position/2];
      end else begin : gen_empty
        assign negation[position] = 1'b0;
      end
    end

    assign rows[(DIGIT_ROWS+term)*WIDTH +: WIDTH] = negation;
  end

  if (ADDEND_WIDTH > 0) begin : gen_addend
    assign rows[(ROWS-1)*WIDTH +: WIDTH] = WIDTH'(addend);
  end

  carry_save_tree #(
    .INPUTS(ROWS),
    .WIDTH(WIDTH),
    .OCCUPIED(occupied()),
    .CONSTANT(CONSTANT),
    .OUTPUTS(2),
    .STAGE_ROWS(STAGE_ROWS)
  ) u_tree (
    .clk(clk),
    .rows_in(rows),
    .rows_out(pair)
  );

endmodule
