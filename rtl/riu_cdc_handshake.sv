// Two-phase request-acknowledge handshake that carries a held word between asynchronous clocks.
module riu_cdc_handshake #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b0
) (
  input  logic             test_mode,

  // SOURCE SIDE
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  // DESTINATION SIDE
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,

  // HELD WORD, stable from src_send until dst_valid has been seen
  output logic [WIDTH-1:0] held_data
);

  logic request;
  logic request_synced;
  logic acknowledge;
  logic acknowledge_synced;
  logic launch;

  // SOURCE REQUEST
  assign src_busy = request ^ acknowledge_synced;

  // The word is never reloaded while the source is in reset, so a reset cannot change it under a capture
  assign launch = src_send && !src_busy && !src_rst;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= !request;
    end
  end

  // HOLDING REGISTER, no reset
  if (GATED) begin : gen_gated_hold
    logic hold_clk;

    riu_clock_gate u_hold_gate (
      .clk       (src_clk),
      .enable    (launch),
      .test_en   (test_mode),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_data <= src_data;
    end
  end else begin : gen_plain_hold
    always_ff @(posedge src_clk) begin
      if (launch) begin
        held_data <= src_data;
      end
    end
  end

  // DESTINATION CAPTURE
  riu_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_synced)
  );

  assign dst_valid = (request_synced ^ acknowledge) && !dst_rst;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // ACKNOWLEDGE RETURN
  riu_sync u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

endmodule
