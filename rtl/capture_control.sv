module capture_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        cmd_arm,
  input  logic        cfg_frame_trigger,

  input  logic        cmd_read,
  input  logic [2:0]  cmd_read_memory,
  input  logic [7:0]  cmd_read_word,
  // only the trace has a second lane
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  cmd_read_lane,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        read_done,
  output logic        read_refused,
  output logic [31:0] read_data,

  input  logic        pre_valid,
  input  logic        pre_frame,
  input  logic [31:0] pre_x,
  input  logic [31:0] pre_y,
  input  logic [31:0] post_x,
  input  logic [31:0] post_y,
  input  logic [63:0] trace_word,

  output logic        st_capture_busy,
  output logic        st_capture_done
);

  // the post taps trail the pre taps by 13 cycles and the trace by 17
  localparam int POST_DELAY  = 13;
  localparam int TRACE_DELAY = 17;

  logic        armed;
  logic        capturing;
  logic        done;
  logic        busy;
  logic        trigger;
  logic        take;
  logic        post_take;
  logic        trace_take;
  logic [TRACE_DELAY-1:0] take_delay;
  logic [7:0]  pre_word;
  logic [7:0]  post_word;
  logic [7:0]  trace_count;

  // trigger and capture state
  assign trigger = armed & pre_valid & (pre_frame | ~cfg_frame_trigger);
  assign take    = pre_valid & (capturing | trigger);

  always_ff @(posedge clk) begin
    if (rst) begin
      armed     <= 1'b0;
      capturing <= 1'b0;
    end else begin
      if (cmd_arm) begin
        armed <= 1'b1;
      end else if (trigger) begin
        armed <= 1'b0;
      end
      if (trigger) begin
        capturing <= 1'b1;
      end else if (take & (pre_word == 8'd255)) begin
        capturing <= 1'b0;
      end
    end
  end

  assign post_take  = take_delay[POST_DELAY-1];
  assign trace_take = take_delay[TRACE_DELAY-1];
  assign busy       = armed | capturing | (take_delay != '0);

  always_ff @(posedge clk) begin
    if (rst | cmd_arm) begin
      done <= 1'b0;
    end else if (trace_take & (trace_count == 8'd255)) begin
      done <= 1'b1;
    end
  end

  assign st_capture_busy = busy;
  assign st_capture_done = done;

  // capture pipeline, clocked only while a capture is armed or running
  logic        capture_clock;
  logic [31:0] pre_x_data;
  logic [31:0] pre_y_data;
  logic [31:0] post_x_data;
  logic [31:0] post_y_data;
  logic [63:0] trace_data;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (test_mode),
    .gated_clk   (capture_clock)
  );

  // the word counters wrap to 0 after the 256th pair, ready for the next capture
  always_ff @(posedge capture_clock) begin
    if (rst) begin
      take_delay  <= '0;
      pre_word    <= 8'd0;
      post_word   <= 8'd0;
      trace_count <= 8'd0;
    end else begin
      take_delay <= {take_delay[TRACE_DELAY-2:0], take};
      if (take) begin
        pre_word <= pre_word + 8'd1;
      end
      if (post_take) begin
        post_word <= post_word + 8'd1;
      end
      if (trace_take) begin
        trace_count <= trace_count + 8'd1;
      end
    end
  end

  always_ff @(posedge capture_clock) begin
    pre_x_data  <= pre_x;
    pre_y_data  <= pre_y;
    post_x_data <= post_x;
    post_y_data <= post_y;
    trace_data  <= trace_word;
  end

  // memory reads
  // memory and lane numbers are checked when the request is written, and
  // memory 5 is the tap store, answered by the tap update
  logic       refuse;
  logic       issue;
  logic       issue_pre;
  logic       issue_post;
  logic       issue_trace;
  logic       read_issued;
  logic       read_ready;
  logic [2:0] read_memory;
  logic       read_upper;

  assign refuse      = cmd_read & (cmd_read_memory != 3'd5) & busy;
  assign issue       = cmd_read & (cmd_read_memory != 3'd5) & ~busy;
  assign issue_pre   = issue & (cmd_read_memory[2:1] == 2'd0);
  assign issue_post  = issue & (cmd_read_memory[2:1] == 2'd1);
  assign issue_trace = issue & cmd_read_memory[2];

  always_ff @(posedge clk) begin
    if (issue) begin
      read_memory <= cmd_read_memory;
      read_upper  <= cmd_read_lane[0];
    end
  end

  // memory ports
  // a read is refused while a capture is armed or running, so a read and a
  // capture write never meet on a port
  logic       pre_ce;
  logic       pre_we;
  logic [7:0] pre_addr;
  logic       post_ce;
  logic       post_we;
  logic [7:0] post_addr;
  logic       trace_ce;
  logic       trace_we;
  logic [7:0] trace_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_ce   <= 1'b0;
      pre_we   <= 1'b0;
      post_ce  <= 1'b0;
      post_we  <= 1'b0;
      trace_ce <= 1'b0;
      trace_we <= 1'b0;
    end else begin
      pre_ce   <= take | issue_pre;
      pre_we   <= take;
      post_ce  <= post_take | issue_post;
      post_we  <= post_take;
      trace_ce <= trace_take | issue_trace;
      trace_we <= trace_take;
    end
  end

  always_ff @(posedge clk) begin
    pre_addr   <= take ? pre_word : cmd_read_word;
    post_addr  <= post_take ? post_word : cmd_read_word;
    trace_addr <= trace_take ? trace_count : cmd_read_word;
  end

  logic [31:0] pre_x_read;
  logic [31:0] pre_y_read;
  logic [31:0] post_x_read;
  logic [31:0] post_y_read;
  logic [63:0] trace_read;

  sram_capture u_cap_pre_x (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (pre_ce),
    .we        (pre_we),
    .addr      (pre_addr),
    .wdata     (pre_x_data),
    .rdata     (pre_x_read)
  );

  sram_capture u_cap_pre_y (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (pre_ce),
    .we        (pre_we),
    .addr      (pre_addr),
    .wdata     (pre_y_data),
    .rdata     (pre_y_read)
  );

  sram_capture u_cap_post_x (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (post_ce),
    .we        (post_we),
    .addr      (post_addr),
    .wdata     (post_x_data),
    .rdata     (post_x_read)
  );

  sram_capture u_cap_post_y (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (post_ce),
    .we        (post_we),
    .addr      (post_addr),
    .wdata     (post_y_data),
    .rdata     (post_y_read)
  );

  sram_trace u_trace (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (trace_ce),
    .we        (trace_we),
    .addr      (trace_addr),
    .wdata     (trace_data),
    .rdata     (trace_read)
  );

  // read response
  // the macro output is taken in the cycle right after the read edge, so
  // nothing relies on the macro holding it afterwards
  logic [31:0] selected;
  logic [31:0] trace_lower;
  logic [31:0] trace_upper;

  assign trace_lower = trace_read[31:0];
  assign trace_upper = trace_read[63:32];

  always_comb begin
    case (read_memory)
      3'd0:    selected = pre_x_read;
      3'd1:    selected = pre_y_read;
      3'd2:    selected = post_x_read;
      3'd3:    selected = post_y_read;
      default: selected = read_upper ? trace_upper : trace_lower;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued  <= 1'b0;
      read_ready   <= 1'b0;
      read_done    <= 1'b0;
      read_refused <= 1'b0;
      read_data    <= 32'd0;
    end else begin
      read_issued  <= issue;
      read_ready   <= read_issued;
      read_done    <= read_ready | refuse;
      read_refused <= refuse;
      read_data    <= read_ready ? selected : 32'd0;
    end
  end

endmodule
