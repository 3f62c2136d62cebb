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

  logic [WIDTH-1:5] either;
  logic [SHIFTS-1:0] fits;
  logic [SHIFTS-1:0] chosen;
  logic [5*SHIFTS-1:0] a_choices;
  logic [5*SHIFTS-1:0] b_choices;

  assign either = a[WIDTH-1:5] | b[WIDTH-1:5];

  // fits[s] is set when a shift right by s leaves both below 32
  for (genvar shift = 0; shift < SHIFTS; shift++) begin : gen_shift
    if (shift == SHIFTS - 1) begin : gen_last
      assign fits[shift] = 1'b1;
    end else begin : gen_test
      assign fits[shift] = either[WIDTH-1:shift+5] == '0;
    end

    if (shift == 0) begin : gen_first
      assign chosen[shift] = fits[shift];
    end else begin : gen_next
      assign chosen[shift] = fits[shift] & ~fits[shift-1];
    end

    assign a_choices[5*shift +: 5] = chosen[shift] ? a[shift +: 5] : 5'd0;
    assign b_choices[5*shift +: 5] = chosen[shift] ? b[shift +: 5] : 5'd0;
  end

  always_comb begin
    a_short = '0;
    b_short = '0;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      a_short = a_short | a_choices[5*shift +: 5];
      b_short = b_short | b_choices[5*shift +: 5];
    end
  end

endmodule
