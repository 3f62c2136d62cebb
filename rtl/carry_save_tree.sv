module carry_save_tree #(
  parameter int INPUTS = 3,
  parameter int WIDTH = 8,
  parameter logic [INPUTS*WIDTH-1:0] OCCUPIED = '1,
  parameter logic [WIDTH-1:0] CONSTANT = '0,
  parameter int OUTPUTS = 2,
  parameter int STAGE_ROWS = 0
) (
  input  logic                     clk,
  input  logic [INPUTS*WIDTH-1:0]  rows_in,
  output logic [OUTPUTS*WIDTH-1:0] rows_out
);

  // Columns are reduced Dadda style, reading only the OCCUPIED bits of
  // rows_in. Every adder is ~(a^b^c) and ~maj(a,b,c), the outputs of the
  // kit's full adder, so a level takes the complemented bits of the one
  // before without inverters. Each bit carries its own polarity, and only
  // the outputs are made true. The bits are registered at the first level
  // no higher than STAGE_ROWS.
  localparam int CAPACITY = $countones(OCCUPIED) + WIDTH;
  localparam int ENTRY = 16;

  // tables of the plan
  localparam int ORIGIN = 0;
  localparam int LEVEL = 1;
  localparam int RESULT = 2;
  localparam int SUMMARY = 3;

  // a level: bit, adder and next bit counts, adder operands, next bit sources
  localparam int OPERAND = 3;
  localparam int SOURCE = 3 + 3 * CAPACITY;
  localparam int TABLE = 3 + 4 * CAPACITY;

  // An operand indexes the previous level's bits followed by a constant zero
  // and a constant one, and FLIP inverts it.
  localparam int FLIP = 32'h8000;

  // sources of the next level's bits
  localparam int PASS = 0;
  localparam int SUM = 1;
  localparam int CARRY = 2;

  function automatic int target_height(input int height);
    int target;
    target = (STAGE_ROWS > OUTPUTS && height > STAGE_ROWS) ? STAGE_ROWS : OUTPUTS;
    while (target + target / 2 < height) begin
      target = target + target / 2;
    end
    return target;
  endfunction

  function automatic logic [ENTRY*TABLE-1:0] plan(input int level, input int field);
    logic [ENTRY*TABLE-1:0] result;
    logic [CAPACITY-1:0] polarity;
    logic [ENTRY*(WIDTH+1)-1:0] bounds;
    logic [WIDTH-1:0] constants;
    int count;
    logic [CAPACITY-1:0] next_polarity;
    logic [ENTRY*(WIDTH+1)-1:0] next_bounds;
    logic [WIDTH-1:0] next_constants;
    int next_count;
    logic [CAPACITY-1:0] adder_polarity;
    int adders;
    int stage;
    int step;
    int tallest;
    int height;
    int target;
    int start;
    int stop;
    int previous_first;
    int previous_count;
    int first;
    int full;
    int want;
    int excess;
    int pool_true;
    int pool_inverted;
    int cursor_true;
    int cursor_inverted;
    int same;
    int index;
    int flip;
    int pick;
    int taken;
    int choice;
    logic constant_free;

    // inputs, column by column
    result = '0;
    count = 0;
    polarity = '0;
    bounds = '0;
    for (int j = 0; j < WIDTH; j++) begin
      bounds[ENTRY*j +: ENTRY] = ENTRY'(count);
      for (int position = j; position < INPUTS * WIDTH; position += WIDTH) begin
        if (OCCUPIED[position]) begin
          if (level == 0 && field == ORIGIN) result[ENTRY*count +: ENTRY] = ENTRY'(position);
          count++;
        end
      end
    end
    bounds[ENTRY*WIDTH +: ENTRY] = ENTRY'(count);
    constants = CONSTANT;
    stage = 0;
    step = 0;

    forever begin
      tallest = 0;
      for (int j = 0; j < WIDTH; j++) begin
        height = int'(bounds[ENTRY*(j+1) +: ENTRY]) - int'(bounds[ENTRY*j +: ENTRY]) + int'(constants[j]);
        if (height > tallest) tallest = height;
      end
      if (STAGE_ROWS > 0 && stage == 0 && step > 0 && tallest <= STAGE_ROWS) stage = step;
      if (step == level && field == LEVEL) result[ENTRY-1:0] = ENTRY'(count);

      // outputs in true polarity, the constant bit of a column last
      if (tallest <= OUTPUTS) begin
        for (int j = 0; j < WIDTH; j++) begin
          start = int'(bounds[ENTRY*j +: ENTRY]);
          stop = int'(bounds[ENTRY*(j+1) +: ENTRY]);
          for (int row = 0; row < OUTPUTS; row++) begin
            if (start + row < stop) begin
              choice = (start + row) | (polarity[start+row] ? FLIP : 0);
            end else if (start + row == stop && constants[j]) begin
              choice = count + 1;
            end else begin
              choice = count;
            end
            if (field == RESULT) result[ENTRY*(row*WIDTH+j) +: ENTRY] = ENTRY'(choice);
          end
        end
        if (field == SUMMARY) begin
          result[ENTRY-1:0] = ENTRY'(step);
          result[2*ENTRY-1:ENTRY] = ENTRY'(stage);
          result[3*ENTRY-1:2*ENTRY] = ENTRY'(count);
        end
        return result;
      end

      // one level of adders, column by column
      target = target_height(tallest);
      next_count = 0;
      next_constants = '0;
      next_polarity = '0;
      next_bounds = '0;
      adders = 0;
      adder_polarity = '0;
      previous_first = 0;
      previous_count = 0;

      for (int j = 0; j < WIDTH; j++) begin
        start = int'(bounds[ENTRY*j +: ENTRY]);
        stop = int'(bounds[ENTRY*(j+1) +: ENTRY]);
        pool_true = 0;
        for (int i = start; i < stop; i++) pool_true += int'(!polarity[i]);
        pool_inverted = stop - start - pool_true;
        cursor_true = start;
        while (cursor_true < stop && polarity[cursor_true]) cursor_true++;
        cursor_inverted = start;
        while (cursor_inverted < stop && !polarity[cursor_inverted]) cursor_inverted++;

        height = stop - start + int'(constants[j]);
        excess = height + previous_count - target;
        full = 0;
        want = 0;
        if (excess > 0) begin
          full = excess / 2;
          want = excess % 2;
          if (3 * full + 2 * want > height) begin
            full = height / 3;
            want = (height % 3 == 2) ? 1 : 0;
          end
        end
        constant_free = constants[j];
        first = adders;

        for (int adder = 0; adder < full + want; adder++) begin
          taken = adder < full ? 3 : 2;

          // the adder takes the polarity of which it finds a whole group
          if (pool_true >= taken && pool_inverted >= taken) begin
            pick = (taken == 3 && pool_inverted > pool_true) ? 1 : 0;
          end else if (pool_true >= taken) begin
            pick = 0;
          end else if (pool_inverted >= taken) begin
            pick = 1;
          end else begin
            pick = pool_inverted > pool_true ? 1 : 0;
          end
          adder_polarity[adders] = pick[0];

          // bits of its polarity, then the constant, then inverted bits
          for (int slot = 0; slot < 3; slot++) begin
            index = count;
            flip = pick;
            same = pick == 1 ? pool_inverted : pool_true;
            if (slot < taken && same > 0) begin
              index = pick == 1 ? cursor_inverted : cursor_true;
              flip = 0;
            end else if (slot < taken && constant_free) begin
              index = count + 1;
              constant_free = 1'b0;
            end else if (slot < taken) begin
              index = pick == 1 ? cursor_true : cursor_inverted;
              flip = 1;
            end
            choice = index | (flip == 1 ? FLIP : 0);

            // the taken bit moves its polarity's cursor on
            if (index < count && polarity[index] == 1'b0) begin
              pool_true--;
              cursor_true++;
              while (cursor_true < stop && polarity[cursor_true]) cursor_true++;
            end else if (index < count) begin
              pool_inverted--;
              cursor_inverted++;
              while (cursor_inverted < stop && !polarity[cursor_inverted]) cursor_inverted++;
            end
            if (step == level && field == LEVEL) result[ENTRY*(OPERAND+slot*CAPACITY+adders) +: ENTRY] = ENTRY'(choice);
          end
          adders++;
        end

        // the next level's column: bits passed on, sums, carries
        next_bounds[ENTRY*j +: ENTRY] = ENTRY'(next_count);
        for (int i = start; i < stop; i++) begin
          if (i >= (polarity[i] ? cursor_inverted : cursor_true)) begin
            next_polarity[next_count] = polarity[i];
            if (step == level && field == LEVEL) result[ENTRY*(SOURCE+next_count) +: ENTRY] = ENTRY'((PASS << 14) | i);
            next_count++;
          end
        end
        next_constants[j] = constant_free;
        for (int adder = first; adder < adders; adder++) begin
          next_polarity[next_count] = ~adder_polarity[adder];
          if (step == level && field == LEVEL) result[ENTRY*(SOURCE+next_count) +: ENTRY] = ENTRY'((SUM << 14) | adder);
          next_count++;
        end
        for (int adder = previous_first; adder < previous_first + previous_count; adder++) begin
          next_polarity[next_count] = ~adder_polarity[adder];
          if (step == level && field == LEVEL) result[ENTRY*(SOURCE+next_count) +: ENTRY] = ENTRY'((CARRY << 14) | adder);
          next_count++;
        end
        previous_first = first;
        previous_count = adders - first;
      end
      next_bounds[ENTRY*WIDTH +: ENTRY] = ENTRY'(next_count);
      if (step == level && field == LEVEL) begin
        result[2*ENTRY-1:ENTRY] = ENTRY'(adders);
        result[3*ENTRY-1:2*ENTRY] = ENTRY'(next_count);
      end

      polarity = next_polarity;
      bounds = next_bounds;
      count = next_count;
      constants = next_constants;
      step++;
    end
  endfunction

  localparam logic [ENTRY*TABLE-1:0] SIZES = plan(0, SUMMARY);
  localparam int DEPTH = int'(SIZES[ENTRY-1:0]);
  localparam int STAGE_LEVEL = int'(SIZES[2*ENTRY-1:ENTRY]);
  localparam int FINAL = int'(SIZES[3*ENTRY-1:2*ENTRY]);

  for (genvar level = 0; level <= DEPTH; level++) begin : gen_level
    localparam logic [ENTRY*TABLE-1:0] PLAN = plan(level == 0 ? 0 : level - 1, level == 0 ? ORIGIN : LEVEL);
    localparam int COUNT = level == 0 ? $countones(OCCUPIED) : int'(PLAN[3*ENTRY-1:2*ENTRY]);
    logic [COUNT-1:0] bits;

    if (level == 0) begin : gen_input
      for (genvar index = 0; index < COUNT; index++) begin : gen_bit
        localparam int POSITION = int'(PLAN[ENTRY*index +: ENTRY]);
        assign bits[index] = rows_in[POSITION];
      end
    end else begin : gen_reduce
      localparam int PREVIOUS = int'(PLAN[ENTRY-1:0]);
      localparam int ADDERS = int'(PLAN[2*ENTRY-1:ENTRY]);
      logic [PREVIOUS+1:0] operands;
      logic [ADDERS-1:0] sum;
      logic [ADDERS-1:0] carry;
      logic [COUNT-1:0] next;

      assign operands = {2'b10, gen_level[level-1].bits};

      for (genvar adder = 0; adder < ADDERS; adder++) begin : gen_adder
        localparam int A = int'(PLAN[ENTRY*(OPERAND+adder) +: ENTRY]);
        localparam int B = int'(PLAN[ENTRY*(OPERAND+CAPACITY+adder) +: ENTRY]);
        localparam int C = int'(PLAN[ENTRY*(OPERAND+2*CAPACITY+adder) +: ENTRY]);
        logic a;
        logic b;
        logic c;
        assign a = operands[A%FLIP] ^ (A >= FLIP);
        assign b = operands[B%FLIP] ^ (B >= FLIP);
        assign c = operands[C%FLIP] ^ (C >= FLIP);
        assign sum[adder] = ~(a ^ b ^ c);
        assign carry[adder] = ~((a & b) | (a & c) | (b & c));
      end

      for (genvar index = 0; index < COUNT; index++) begin : gen_bit
        localparam int KIND = int'(PLAN[ENTRY*(SOURCE+index)+14 +: 2]);
        localparam int FROM = int'(PLAN[ENTRY*(SOURCE+index) +: 14]);
        if (KIND == PASS) begin : gen_pass
          assign next[index] = gen_level[level-1].bits[FROM];
        end else if (KIND == SUM) begin : gen_sum
          assign next[index] = sum[FROM];
        end else begin : gen_carry
          assign next[index] = carry[FROM];
        end
      end

      if (level == STAGE_LEVEL) begin : gen_stage
        always_ff @(posedge clk) begin
          bits <= next;
        end
      end else begin : gen_direct
        assign bits = next;
      end
    end
  end

  // true polarity at the outputs
  localparam logic [ENTRY*TABLE-1:0] RESULTS = plan(0, RESULT);
  logic [FINAL+1:0] final_bits;

  assign final_bits = {2'b10, gen_level[DEPTH].bits};

  for (genvar position = 0; position < OUTPUTS * WIDTH; position++) begin : gen_output
    localparam int CODE = int'(RESULTS[ENTRY*position +: ENTRY]);
    assign rows_out[position] = final_bits[CODE%FLIP] ^ (CODE >= FLIP);
  end

endmodule
