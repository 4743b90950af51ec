// Top of the floorplan check's test design, for its synchronizer hierarchy.
module riu (
  input  logic clk,
  input  logic rst_n,
  input  logic alarm,
  output logic alarm_sync,
  output logic reset
);

  riu_sync u_sync (
    .clk (clk),
    .d   (alarm),
    .q   (alarm_sync)
  );

  riu_reset_sync u_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (reset)
  );

endmodule
