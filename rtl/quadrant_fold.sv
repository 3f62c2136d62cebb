module quadrant_fold #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] in_i,
  input  logic [WIDTH-1:0] in_q,
  output logic [1:0]       quadrant,
  output logic [WIDTH-1:0] a,
  output logic [WIDTH-1:0] b
);

  // the negation of the most negative value reads correctly as unsigned
  logic [WIDTH-1:0] minus_i;
  logic [WIDTH-1:0] minus_q;
  logic i_negative;
  logic q_negative;
  logic i_zero;
  logic q_zero;

  assign minus_i = -in_i;
  assign minus_q = -in_q;
  assign i_negative = in_i[WIDTH-1];
  assign q_negative = in_q[WIDTH-1];
  assign i_zero = in_i == '0;
  assign q_zero = in_q == '0;

  always_comb begin
    if (!i_negative && !i_zero && !q_negative) begin
      quadrant = 2'd0;
      a = in_i;
      b = in_q;
    end else if ((i_negative || i_zero) && !q_negative && !q_zero) begin
      quadrant = 2'd1;
      a = in_q;
      b = minus_i;
    end else if (i_negative && (q_negative || q_zero)) begin
      quadrant = 2'd2;
      a = minus_i;
      b = minus_q;
    end else if (!i_negative && q_negative) begin
      quadrant = 2'd3;
      a = minus_q;
      b = in_i;
    end else begin
      quadrant = 2'd0;
      a = '0;
      b = '0;
    end
  end

endmodule
