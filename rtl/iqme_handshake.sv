// Four-phase request/acknowledge crossing with a held data register.
// The sender loads held_data and raises request when it is idle, and keeps
// both until the synchronized acknowledge rises. The receiver takes held_data
// on the rising edge of its synchronized request and acknowledges it, so the
// data is only sampled while it is held stable.
module iqme_handshake #(
  parameter int WIDTH = 1,
  parameter int SOURCE_DRAIN = 0
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic             send,
  input  logic [WIDTH-1:0] source_data,
  output logic             ready,

  input  logic             destination_clk,
  input  logic             destination_rst,
  output logic             received,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             acknowledge;
  logic             request_seen;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held_data;
  logic             take;

  // Sender
  iqme_sync u_acknowledge_sync (
    .clk      (source_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // Drain after a sender reset
  // A reset drops the request, which the receiver may already have seen. A
  // sender on the faster clock can leave its reset before that request has
  // drained from the receiver, and a new request would then make two
  // circulate. SOURCE_DRAIN holds the sender back for that many cycles.
  logic draining;

  if (SOURCE_DRAIN > 0) begin : g_drain
    logic [$clog2(SOURCE_DRAIN + 1) - 1:0] drain_count;

    always_ff @(posedge source_clk) begin
      if (source_rst)
        drain_count <= ($clog2(SOURCE_DRAIN + 1))'(SOURCE_DRAIN);
      else if (drain_count != 0)
        drain_count <= drain_count - 1'b1;
    end

    assign draining = drain_count != 0;
  end else begin : g_no_drain
    assign draining = 1'b0;
  end

  assign ready = !source_rst && !draining && !request && !acknowledge_seen;

  always_ff @(posedge source_clk) begin
    if (source_rst)
      request <= 1'b0;
    else if (ready && send)
      request <= 1'b1;
    else if (acknowledge_seen)
      request <= 1'b0;
  end

  always_ff @(posedge source_clk) begin
    if (ready && send)
      held_data <= source_data;
  end

  // Receiver
  iqme_sync u_request_sync (
    .clk      (destination_clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign take = !destination_rst && request_seen && !acknowledge;

  // In a receiver reset the acknowledge may fall but never rise. A request
  // that arrives during the reset is then taken once the reset ends, and one
  // taken before the reset is not taken a second time.
  always_ff @(posedge destination_clk) begin
    if (destination_rst)
      acknowledge <= acknowledge && request_seen;
    else
      acknowledge <= request_seen;
  end

  always_ff @(posedge destination_clk) begin
    if (destination_rst)
      received <= 1'b0;
    else
      received <= take;
  end

  always_ff @(posedge destination_clk) begin
    if (take)
      destination_data <= held_data;
  end

endmodule
