module angle_normalize #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [4:0]       a_short,
  output logic [4:0]       b_short
);

  // The larger of a and b has the same bit length as a | b.
  localparam int SHIFTS = WIDTH - 4;

  logic [WIDTH-1:0] either;
  logic [SHIFTS-1:0] fits;
  logic [WIDTH-1:0] a_shifted;
  logic [WIDTH-1:0] b_shifted;

  assign either = a | b;

  // fits[s] is set when a shift right by s leaves both below 32
  for (genvar shift = 0; shift < SHIFTS; shift++) begin : gen_fits
    assign fits[shift] = either[WIDTH-1:shift+5] == '0;
  end

  always_comb begin
    a_shifted = a;
    b_shifted = b;
    for (int shift = SHIFTS - 1; shift >= 0; shift--) begin
      if (fits[shift]) begin
        a_shifted = a >> shift;
        b_shifted = b >> shift;
      end
    end
  end

  assign a_short = a_shifted[4:0];
  assign b_short = b_shifted[4:0];

endmodule
