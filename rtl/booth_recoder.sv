module booth_recoder #(
  parameter int WIDTH = 8,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]    value,
  output logic [3*DIGITS-1:0] code
);

  // sign-extended value with a zero below the least significant bit
  logic [2*DIGITS:0] bits;

  if (2 * DIGITS > WIDTH) begin : gen_extend
    assign bits = {{(2 * DIGITS - WIDTH){value[WIDTH-1]}}, value, 1'b0};
  end else begin : gen_exact
    assign bits = {value, 1'b0};
  end

  // each digit is {two, one, neg}
  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic high;
    logic middle;
    logic low;
    assign high = bits[2*digit+2];
    assign middle = bits[2*digit+1];
    assign low = bits[2*digit];
    assign code[3*digit] = high;
    assign code[3*digit+1] = middle ^ low;
    assign code[3*digit+2] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
