// Reset synchronizer whose assertion and release both follow the clock.
module riu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic [1:0] stage;
  logic       pin_reset;
  logic       bypass;
  logic       functional_reset;

  // Assertion is synchronized too, so no reset edge reaches data paths between clock edges
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_in};
  end

  // Scan capture drives the reset straight from its pin. The pin passes a cell of its own, whose output
  // is constant while test_mode is low, so synthesis cannot merge the pin into the logic behind the reset
  // and no functional path leads from the pin past the synchronizer.
  assign pin_reset = !rst_n_in;

  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (pin_reset),
    .Y (bypass)
  );

  // The select is built of cells of its own, so the layout can keep it beside the stages:
  // rst_out = test_mode ? bypass : !stage[1], since bypass is low while test_mode is low
  NOR2x1_ASAP7_75t_R u_functional (
    .A (test_mode),
    .B (stage[1]),
    .Y (functional_reset)
  );

  OR2x6_ASAP7_75t_R u_select (
    .A (bypass),
    .B (functional_reset),
    .Y (rst_out)
  );

endmodule
