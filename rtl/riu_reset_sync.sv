// Reset synchronizer whose assertion and release both follow the clock.
module riu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic [1:0] stage;

  // Assertion is synchronized too, so no reset edge reaches data paths between clock edges
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_in};
  end

  // Scan capture drives the reset straight from its pin
  assign rst_out = test_mode ? !rst_n_in : !stage[1];

endmodule
