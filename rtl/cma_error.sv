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

  // P <= 32768 and R < 65536, so R - P takes 17 bits, and its product with a
  // symbol 24 bits
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic [15:0] symbol;
    logic [23:0] square_code;
    logic [2*17-1:0] distance_pair;
    logic [2*17-1:0] distance_stage;
    logic [16:0] distance;
    logic [16:0] distance_held;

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

    booth_sum #(
      .TERMS(2),
      .DIGITS(4),
      .IN_WIDTH(8),
      .WIDTH(17),
      .NEGATE(2'b11),
      .ADDEND_WIDTH(16)
    ) u_square_sum (
      .clk(clk),
      .code(square_code),
      .multiplicand(symbol),
      .addend(radius),
      .pair(distance_pair)
    );

    always_ff @(posedge clk) begin
      distance_stage <= distance_pair;
    end

    // edge e+7
    assign distance = distance_stage[16:0] + distance_stage[33:17];

    always_ff @(posedge clk) begin
      distance_held <= distance;
    end

    // symbol times distance, edge e+8, then scaled and clamped, edge e+9
    for (genvar part = 0; part < 2; part++) begin : gen_part
      logic [11:0] code;
      logic [2*24-1:0] pair;
      logic [2*24-1:0] pair_stage;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [23:0] product;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [13:0] scaled;
      logic [3:0] clamped;

      booth_recoder #(.WIDTH(8)) u_code (
        .value(symbols_second[16*slot+8*part +: 8]),
        .code(code)
      );

      booth_sum #(
        .TERMS(1),
        .DIGITS(4),
        .IN_WIDTH(17),
        .WIDTH(24)
      ) u_sum (
        .clk(clk),
        .code(code),
        .multiplicand(distance_held),
        .addend(1'b0),
        .pair(pair)
      );

      always_ff @(posedge clk) begin
        pair_stage <= pair;
      end

      assign product = pair_stage[23:0] + pair_stage[47:24];
      assign scaled = product[23:10];
      assign clamped = (scaled[13:3] == {11{scaled[13]}}) ? scaled[3:0]
                     : {scaled[13], {3{~scaled[13]}}};

      always_ff @(posedge clk) begin
        error[8*slot+4*part +: 4] <= clamped;
      end
    end
  end

endmodule
