module carry_save_tree #(
  parameter int INPUTS = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS*WIDTH-1:0]  rows_in,
  output logic [OUTPUTS*WIDTH-1:0] rows_out
);

  function automatic int rows_after(input int levels);
    int count;
    count = INPUTS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = INPUTS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL = rows_after(LEVELS);

  // full adders on whole rows, three rows in and two out
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_after(level);
    logic [COUNT*WIDTH-1:0] rows;

    if (level == 0) begin : gen_input
      assign rows = rows_in;
    end else begin : gen_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = gen_level[level-1].rows[(3*group)*WIDTH +: WIDTH];
        assign b = gen_level[level-1].rows[(3*group+1)*WIDTH +: WIDTH];
        assign c = gen_level[level-1].rows[(3*group+2)*WIDTH +: WIDTH];
        assign rows[(2*group)*WIDTH +: WIDTH] = a ^ b ^ c;
        assign rows[(2*group+1)*WIDTH +: WIDTH] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : gen_rest
        assign rows[(2*GROUPS+rest)*WIDTH +: WIDTH] = gen_level[level-1].rows[(3*GROUPS+rest)*WIDTH +: WIDTH];
      end
    end
  end

  if (FINAL < OUTPUTS) begin : gen_pad
    assign rows_out = {{((OUTPUTS - FINAL) * WIDTH){1'b0}}, gen_level[LEVELS].rows};
  end else begin : gen_exact
    assign rows_out = gen_level[LEVELS].rows;
  end

endmodule
