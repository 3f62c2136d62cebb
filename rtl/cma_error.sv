module cma_error (
  input  logic        clk,
  input  logic [15:0] radius,
  input  logic [31:0] symbols,
  output logic [15:0] error
);

  // symbols: [7:0] earlier I, [15:8] earlier Q, [23:16] later I, [31:24] later Q
  // error: four bits each, earlier I, earlier Q, later I, later Q
  logic [31:0] symbols_first;
  logic [31:0] symbols_second;

  always_ff @(posedge clk) begin
    symbols_first <= symbols;
    symbols_second <= symbols_first;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic [15:0] symbol;
    logic [23:0] square_code;
    logic [11*18-1:0] square_rows;
    logic [12*18-1:0] distance_rows;
    logic [2*18-1:0] distance_pair;
    logic [2*18-1:0] distance_stage;
    logic [17:0] distance;
    logic [17:0] distance_held;

    assign symbol = symbols[16*slot +: 16];

    // radius less the power, edge e+6
    booth_recoder #(.WIDTH(8)) u_code_i (
      .value(symbol[7:0]),
      .code(square_code[11:0])
    );

    booth_recoder #(.WIDTH(8)) u_code_q (
      .value(symbol[15:8]),
      .code(square_code[23:12])
    );

    booth_rows #(
      .TERMS(2),
      .DIGITS(4),
      .IN_WIDTH(8),
      .WIDTH(18),
      .NEGATE(2'b11)
    ) u_square_rows (
      .code(square_code),
      .multiplicand(symbol),
      .rows(square_rows)
    );

    assign distance_rows = {2'b00, radius, square_rows};

    carry_save_tree #(
      .INPUTS(12),
      .WIDTH(18),
      .OUTPUTS(2)
    ) u_square_tree (
      .rows_in(distance_rows),
      .rows_out(distance_pair)
    );

    always_ff @(posedge clk) begin
      distance_stage <= distance_pair;
    end

    // edge e+7
    assign distance = distance_stage[17:0] + distance_stage[35:18];

    always_ff @(posedge clk) begin
      distance_held <= distance;
    end

    // symbol times distance, edge e+8, then scaled and clamped, edge e+9
    for (genvar part = 0; part < 2; part++) begin : gen_part
      logic [11:0] code;
      logic [6*26-1:0] rows;
      logic [2*26-1:0] pair;
      logic [2*26-1:0] pair_stage;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [25:0] product;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [15:0] scaled;
      logic [3:0] clamped;

      booth_recoder #(.WIDTH(8)) u_code (
        .value(symbols_second[16*slot+8*part +: 8]),
        .code(code)
      );

      booth_rows #(
        .TERMS(1),
        .DIGITS(4),
        .IN_WIDTH(18),
        .WIDTH(26)
      ) u_rows (
        .code(code),
        .multiplicand(distance_held),
        .rows(rows)
      );

      carry_save_tree #(
        .INPUTS(6),
        .WIDTH(26),
        .OUTPUTS(2)
      ) u_tree (
        .rows_in(rows),
        .rows_out(pair)
      );

      always_ff @(posedge clk) begin
        pair_stage <= pair;
      end

      assign product = pair_stage[25:0] + pair_stage[51:26];
      assign scaled = product[25:10];
      assign clamped = (scaled[15:3] == {13{scaled[15]}}) ? scaled[3:0]
                     : {scaled[15], {3{~scaled[15]}}};

      always_ff @(posedge clk) begin
        error[8*slot+4*part +: 4] <= clamped;
      end
    end
  end

endmodule
