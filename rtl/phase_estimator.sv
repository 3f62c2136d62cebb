module phase_estimator (
  input  logic        clk,
  input  logic        rst,
  input  logic [19:0] cfg_weights,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [31:0] in_x,
  input  logic [31:0] in_y,
  output logic        out_valid,
  output logic        out_frame,
  output logic [19:0] out_phase,
  output logic [13:0] out_cosine,
  output logic [13:0] out_sine
);

  import ashburton_tables::*;

  // valid and frame of edges e+6 to e+15
  logic [9:0] valid_stage;
  logic [9:0] frame_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      frame_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[8:0], in_valid};
      frame_stage <= {frame_stage[8:0], in_frame};
    end
  end

  // unit vector of the fourth power, edges e+6 to e+8
  // unit[polarization][slot] holds {sine, cosine}
  logic [11:0] unit [2][2];

  for (genvar polarization = 0; polarization < 2; polarization++) begin : gen_polarization
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      logic [15:0] value;
      logic [7:0] a;
      logic [7:0] b;
      logic [4:0] a_short;
      logic [4:0] b_short;
      logic [9:0] table_index;
      logic [7:0] fourth;
      // the fourth power needs neither the quadrant nor the full turn at t = 256
      /* verilator lint_off UNUSEDSIGNAL */
      logic [1:0] quadrant;
      logic [8:0] angle;
      /* verilator lint_on UNUSEDSIGNAL */

      assign value = polarization == 0 ? in_x[16*slot +: 16] : in_y[16*slot +: 16];

      quadrant_fold #(.WIDTH(8)) u_fold (
        .in_i(value[7:0]),
        .in_q(value[15:8]),
        .quadrant(quadrant),
        .a(a),
        .b(b)
      );

      angle_normalize #(.WIDTH(8)) u_normalize (
        .a(a),
        .b(b),
        .a_short(a_short),
        .b_short(b_short)
      );

      always_ff @(posedge clk) begin
        table_index <= {a_short, b_short};
      end

      assign angle = quadrant_angle(table_index);

      always_ff @(posedge clk) begin
        fourth <= angle[7:0];
      end

      // a slot without a valid pair enters the window as zero
      always_ff @(posedge clk) begin
        unit[polarization][slot] <= valid_stage[1] ? {unit_sine(fourth), unit_cosine(fourth)} : '0;
      end
    end
  end

  // weighted X+Y sum of each slot, edge e+9
  // product[slot][component][weight] is g[weight] times (X + Y)
  logic [44:0] weight_code;
  logic [10:0] product [2][2][5];

  for (genvar weight = 0; weight < 5; weight++) begin : gen_weight
    booth_recoder #(.WIDTH(5)) u_code (
      .value({1'b0, cfg_weights[4*weight +: 4]}),
      .code(weight_code[9*weight +: 9])
    );
  end

  for (genvar slot = 0; slot < 2; slot++) begin : gen_product_slot
    for (genvar component = 0; component < 2; component++) begin : gen_product_component
      logic [5:0] unit_x;
      logic [5:0] unit_y;
      logic [6:0] vector;

      assign unit_x = unit[0][slot][6*component +: 6];
      assign unit_y = unit[1][slot][6*component +: 6];
      assign vector = {unit_x[5], unit_x} + {unit_y[5], unit_y};

      for (genvar weight = 0; weight < 5; weight++) begin : gen_product_weight
        logic [2*11-1:0] pair;

        booth_sum #(
          .TERMS(1),
          .DIGITS(3),
          .IN_WIDTH(7),
          .WIDTH(11)
        ) u_sum (
          .clk(clk),
          .code(weight_code[9*weight +: 9]),
          .multiplicand(vector),
          .addend(1'b0),
          .pair(pair)
        );

        always_ff @(posedge clk) begin
          product[slot][component][weight] <= pair[10:0] + pair[21:11];
        end
      end
    end
  end

  // Window over nine slots, edges e+10 to e+12. A pair's window closes when
  // the pair two cycles behind it reaches edge e+9, so the older terms are
  // summed while it waits. Slot 0 is the earlier slot.
  // A product lies within 15 * 62 = 930, so eight of them fit in 14 bits and
  // the whole window of nine in 15. Sign bits are inverted and their weight
  // is taken back in each tree's constant.
  localparam logic [10:0] PRODUCT_SIGN = 11'h400;
  localparam logic [6*14-1:0] FIRST_EARLY_ROWS = {6{14'h07ff}};
  localparam logic [5*14-1:0] FIRST_LATE_ROWS = {5{14'h07ff}};
  localparam logic [3*14-1:0] SECOND_ROWS = {14'h3fff, 14'h07ff, 14'h07ff};
  localparam logic [3*15-1:0] LAST_ROWS = {15'h3fff, 15'h07ff, 15'h07ff};

  logic [14:0] window [2][2];

  for (genvar component = 0; component < 2; component++) begin : gen_window
    logic [10:0] held_early [5];
    logic [10:0] held_late [5];
    logic [10:0] older_early;
    logic [10:0] older_late_3;
    logic [10:0] older_late_4;
    logic [6*14-1:0] first_rows_early;
    logic [5*14-1:0] first_rows_late;
    logic [2*14-1:0] first_pair_early;
    logic [2*14-1:0] first_pair_late;
    logic [13:0] first_early;
    logic [13:0] first_late;
    logic [3*14-1:0] second_rows_early;
    logic [3*14-1:0] second_rows_late;
    logic [2*14-1:0] second_pair_early;
    logic [2*14-1:0] second_pair_late;
    logic [13:0] second_early;
    logic [13:0] second_late;
    logic [3*15-1:0] last_rows_late;
    logic [2*15-1:0] last_pair_late;

    // products of the previous pair and of the one before it
    always_ff @(posedge clk) begin
      for (int weight = 1; weight < 5; weight++) begin
        held_early[weight] <= product[0][component][weight];
        held_late[weight] <= product[1][component][weight];
      end
      older_early <= held_early[4];
      older_late_3 <= held_late[3];
      older_late_4 <= held_late[4];
    end

    // pairs P-2, P-1 and P, edge e+10
    assign first_rows_early = {
      14'(older_early ^ PRODUCT_SIGN),
      14'(older_late_3 ^ PRODUCT_SIGN),
      14'(held_early[2] ^ PRODUCT_SIGN),
      14'(held_late[1] ^ PRODUCT_SIGN),
      14'(product[0][component][0] ^ PRODUCT_SIGN),
      14'(product[1][component][1] ^ PRODUCT_SIGN)
    };
    assign first_rows_late = {
      14'(older_late_4 ^ PRODUCT_SIGN),
      14'(held_early[3] ^ PRODUCT_SIGN),
      14'(held_late[2] ^ PRODUCT_SIGN),
      14'(product[0][component][1] ^ PRODUCT_SIGN),
      14'(product[1][component][0] ^ PRODUCT_SIGN)
    };

    carry_save_tree #(
      .INPUTS(6),
      .WIDTH(14),
      .OCCUPIED(FIRST_EARLY_ROWS),
      .CONSTANT(-14'(6 * 1024))
    ) u_first_early (
      .clk(clk),
      .rows_in(first_rows_early),
      .rows_out(first_pair_early)
    );

    carry_save_tree #(
      .INPUTS(5),
      .WIDTH(14),
      .OCCUPIED(FIRST_LATE_ROWS),
      .CONSTANT(-14'(5 * 1024))
    ) u_first_late (
      .clk(clk),
      .rows_in(first_rows_late),
      .rows_out(first_pair_late)
    );

    always_ff @(posedge clk) begin
      first_early <= first_pair_early[13:0] + first_pair_early[27:14];
      first_late <= first_pair_late[13:0] + first_pair_late[27:14];
    end

    // pair P+1, edge e+11
    assign second_rows_early = {
      first_early,
      14'(product[0][component][2] ^ PRODUCT_SIGN),
      14'(product[1][component][3] ^ PRODUCT_SIGN)
    };
    assign second_rows_late = {
      first_late,
      14'(product[0][component][1] ^ PRODUCT_SIGN),
      14'(product[1][component][2] ^ PRODUCT_SIGN)
    };

    carry_save_tree #(
      .INPUTS(3),
      .WIDTH(14),
      .OCCUPIED(SECOND_ROWS),
      .CONSTANT(-14'(2 * 1024))
    ) u_second_early (
      .clk(clk),
      .rows_in(second_rows_early),
      .rows_out(second_pair_early)
    );

    carry_save_tree #(
      .INPUTS(3),
      .WIDTH(14),
      .OCCUPIED(SECOND_ROWS),
      .CONSTANT(-14'(2 * 1024))
    ) u_second_late (
      .clk(clk),
      .rows_in(second_rows_late),
      .rows_out(second_pair_late)
    );

    always_ff @(posedge clk) begin
      second_early <= second_pair_early[13:0] + second_pair_early[27:14];
      second_late <= second_pair_late[13:0] + second_pair_late[27:14];
    end

    // pair P+2, edge e+12
    assign last_rows_late = {
      15'({~second_late[13], second_late[12:0]}),
      15'(product[0][component][3] ^ PRODUCT_SIGN),
      15'(product[1][component][4] ^ PRODUCT_SIGN)
    };

    carry_save_tree #(
      .INPUTS(3),
      .WIDTH(15),
      .OCCUPIED(LAST_ROWS),
      .CONSTANT(-15'(8192 + 2 * 1024))
    ) u_last_late (
      .clk(clk),
      .rows_in(last_rows_late),
      .rows_out(last_pair_late)
    );

    always_ff @(posedge clk) begin
      window[0][component] <= 15'(signed'(second_early)) + 15'(signed'(product[0][component][4]));
      window[1][component] <= last_pair_late[14:0] + last_pair_late[29:15];
    end
  end

  // argument of the negated window sum, edges e+13 to e+15
  logic [7:0] estimate [2];

  for (genvar slot = 0; slot < 2; slot++) begin : gen_argument
    logic [1:0] quadrant;
    logic [14:0] a;
    logic [14:0] b;
    logic [1:0] quadrant_stage;
    logic [14:0] a_stage;
    logic [14:0] b_stage;
    logic [4:0] a_short;
    logic [4:0] b_short;
    logic [1:0] turned;
    logic [9:0] table_index;
    logic [6:0] quarter;

    quadrant_fold #(.WIDTH(15)) u_fold (
      .in_i(window[slot][0]),
      .in_q(window[slot][1]),
      .quadrant(quadrant),
      .a(a),
      .b(b)
    );

    always_ff @(posedge clk) begin
      quadrant_stage <= quadrant;
      a_stage <= a;
      b_stage <= b;
    end

    angle_normalize #(.WIDTH(15)) u_normalize (
      .a(a_stage),
      .b(b_stage),
      .a_short(a_short),
      .b_short(b_short)
    );

    // The negated sum lies half a turn away, except for the zero vector,
    // whose angle is 0.
    always_ff @(posedge clk) begin
      turned <= (a_stage | b_stage) == '0 ? 2'd0 : quadrant_stage + 2'd2;
      table_index <= {a_short, b_short};
    end

    assign quarter = quadrant_quarter(table_index);

    always_ff @(posedge clk) begin
      estimate[slot] <= {turned, 6'd0} + {1'b0, quarter};
    end
  end

  // unwrap, edge e+16
  // A valid slot moves the phase to its estimate within half a quadrant,
  // so only the bits above the estimate can step by one.
  logic [1:0] step_early;
  logic [1:0] step_late;
  logic [9:0] phase_early;
  logic [9:0] phase_late;
  logic [7:0] index_early;
  logic [7:0] index_late;

  function automatic logic [1:0] wrap_step(input logic [7:0] target, input logic [7:0] current);
    logic [8:0] difference;
    difference = {1'b0, target} - {1'b0, current};
    if (difference[8] && difference[7:0] < 8'd128) begin
      return 2'd1;
    end else if (!difference[8] && difference[7:0] >= 8'd128) begin
      return 2'd3;
    end
    return 2'd0;
  endfunction

  assign step_early = wrap_step(estimate[0], out_phase[17:10]);
  assign step_late = wrap_step(estimate[1], estimate[0]);
  assign phase_early = valid_stage[9] ? {out_phase[19:18] + step_early, estimate[0]} : out_phase[19:10];
  assign phase_late = valid_stage[9] ? {out_phase[19:18] + step_early + step_late, estimate[1]} : out_phase[19:10];
  assign index_early = phase_early[7:0];
  assign index_late = phase_late[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      out_phase[19:10] <= '0;
    end else begin
      out_valid <= valid_stage[9];
      out_frame <= frame_stage[9];
      out_phase[19:10] <= phase_late;
    end
  end

  // cosine and sine magnitudes in the quadrant, for the derotator
  always_ff @(posedge clk) begin
    out_phase[9:0] <= phase_early;
    out_cosine <= {quarter_cosine(index_late), quarter_cosine(index_early)};
    out_sine <= {quarter_sine(index_late), quarter_sine(index_early)};
  end

endmodule
