module request_crossing (
  input  logic mgmt_clk,
  input  logic mgmt_rst,
  input  logic core_hold_seen,
  input  logic start,
  output logic ready,
  output logic in_flight,
  output logic complete,
  output logic abort,

  input  logic core_clk,
  input  logic core_rst,
  input  logic core_blocked,
  output logic fire,
  input  logic finish
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic waiting;

  // management side
  // the acknowledge reads as set during the management reset, so no request
  // starts before the true level has come through the synchronizer
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk (mgmt_clk),
    .rst (mgmt_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign ready     = ~request & ~acknowledge_seen & ~core_hold_seen;
  assign in_flight = request;
  assign complete  = request & acknowledge_seen;
  assign abort     = request & ~acknowledge_seen & core_hold_seen;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (complete | abort) begin
      request <= 1'b0;
    end
  end

  // core side
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_seen)
  );

  assign fire = request_seen & ~acknowledge & ~waiting & ~core_blocked;

  always_ff @(posedge core_clk) begin
    if (core_blocked) begin
      acknowledge <= 1'b0;
      waiting     <= 1'b0;
    end else begin
      waiting <= (fire | waiting) & ~finish;
      if ((fire | waiting) & finish) begin
        acknowledge <= 1'b1;
      end else if (~request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
