// Reset synchronizer of the floorplan check's test design.
module riu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_in};
  end

  assign rst_out = !stage[1];

endmodule
