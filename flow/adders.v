(* techmap_celltype = "$fa" *)
module adder_cells (A, B, C, X, Y);
  parameter WIDTH = 1;
  parameter _TECHMAP_CONSTVAL_A_ = {WIDTH{1'bx}};
  parameter _TECHMAP_CONSTVAL_B_ = {WIDTH{1'bx}};
  parameter _TECHMAP_CONSTVAL_C_ = {WIDTH{1'bx}};

  (* force_downto *)
  input [WIDTH-1:0] A, B, C;
  (* force_downto *)
  output [WIDTH-1:0] X, Y;

  wire [WIDTH-1:0] carry_n;
  wire [WIDTH-1:0] sum_n;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : column
      // a constant zero input leaves a half adder
      if (_TECHMAP_CONSTVAL_C_[i] === 1'b0) begin : half_ab
        HAxp5_ASAP7_75t_L cell (.A(A[i]), .B(B[i]), .CON(carry_n[i]), .SN(sum_n[i]));
      end else if (_TECHMAP_CONSTVAL_B_[i] === 1'b0) begin : half_ac
        HAxp5_ASAP7_75t_L cell (.A(A[i]), .B(C[i]), .CON(carry_n[i]), .SN(sum_n[i]));
      end else if (_TECHMAP_CONSTVAL_A_[i] === 1'b0) begin : half_bc
        HAxp5_ASAP7_75t_L cell (.A(B[i]), .B(C[i]), .CON(carry_n[i]), .SN(sum_n[i]));
      end else begin : full
        FAx1_ASAP7_75t_L cell (.A(A[i]), .B(B[i]), .CI(C[i]), .CON(carry_n[i]), .SN(sum_n[i]));
      end
    end
  endgenerate

  // both cells drive inverted outputs; where extract_fa inverted an output too, abc removes the pair
  assign X = ~carry_n;
  assign Y = ~sum_n;
endmodule
