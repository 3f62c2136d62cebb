module status_crossing #(
  parameter int WIDTH = 19
) (
  input  logic             mgmt_clk,
  input  logic             mgmt_rst,
  input  logic             clear,
  output logic [WIDTH-1:0] mirror,
  output logic             loaded,

  input  logic             core_clk,
  input  logic             core_rst,
  input  logic [WIDTH-1:0] status
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             acknowledge_taken;
  logic [WIDTH-1:0] holding;

  // management side
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk (mgmt_clk),
    .rst (mgmt_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign loaded = acknowledge_seen ^ acknowledge_taken;

  // a new request goes out as soon as the last one has been answered, so
  // the loop never stops and a reset on either side only costs one round
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      request           <= 1'b0;
      acknowledge_taken <= 1'b0;
      mirror            <= '0;
    end else begin
      if (loaded) begin
        acknowledge_taken <= acknowledge_seen;
      end
      if (clear) begin
        mirror <= '0;
      end else if (loaded) begin
        mirror <= holding;
      end
      if (~loaded & (request == acknowledge_taken)) begin
        request <= ~request;
      end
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

  // holding changes only with acknowledge or at the first edge of a core
  // reset, and the management side clears its mirror after it sees that reset
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
      holding     <= '0;
    end else if (request_seen ^ acknowledge) begin
      acknowledge <= request_seen;
      holding     <= status;
    end
  end

endmodule
