module booth_rows #(
  parameter int TERMS = 1,
  parameter int DIGITS = 4,
  parameter int IN_WIDTH = 6,
  parameter int WIDTH = 16,
  parameter logic [TERMS-1:0] NEGATE = '0,
  parameter logic [WIDTH-1:0] OFFSET = '0,
  parameter int ROWS = TERMS * (DIGITS + 1) + 1
) (
  input  logic [3*DIGITS*TERMS-1:0] code,
  input  logic [IN_WIDTH*TERMS-1:0] multiplicand,
  output logic [ROWS*WIDTH-1:0]     rows
);

  // The sign bit of every row is inverted and its weight is taken back in
  // one constant row, so no row needs sign extension.
  localparam logic [63:0] SIGN_WEIGHT = 64'(TERMS) * (64'd1 << IN_WIDTH) * (((64'd1 << (2 * DIGITS)) - 64'd1) / 64'd3);
  localparam logic [WIDTH-1:0] CONSTANT = OFFSET - SIGN_WEIGHT[WIDTH-1:0];

  for (genvar term = 0; term < TERMS; term++) begin : gen_term
    logic [IN_WIDTH-1:0] factor;
    logic [DIGITS-1:0] negative;

    assign factor = multiplicand[IN_WIDTH*term +: IN_WIDTH];

    for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
      localparam int ROW = term * (DIGITS + 1) + digit;
      logic [IN_WIDTH:0] magnitude;
      logic [IN_WIDTH:0] product;
      logic [WIDTH-1:0] body;

      assign negative[digit] = code[3*(DIGITS*term+digit)] ^ NEGATE[term];
      assign magnitude = code[3*(DIGITS*term+digit)+1] ? {factor[IN_WIDTH-1], factor}
                       : code[3*(DIGITS*term+digit)+2] ? {factor, 1'b0}
                       : '0;
      assign product = magnitude ^ {(IN_WIDTH + 1){negative[digit]}};
      assign body = WIDTH'({~product[IN_WIDTH], product[IN_WIDTH-1:0]}) << (2 * digit);

      // the carry-in of a negated digit rides in the free bits of the next row
      if (digit == 0) begin : gen_first
        assign rows[ROW*WIDTH +: WIDTH] = body;
      end else begin : gen_next
        assign rows[ROW*WIDTH +: WIDTH] = body | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
      end
    end

    assign rows[(term*(DIGITS+1)+DIGITS)*WIDTH +: WIDTH] = WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  assign rows[(ROWS-1)*WIDTH +: WIDTH] = CONSTANT;

endmodule
