// Port-only view of the droop and thermal sensor black box.
module riu_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic [5:0] trim,
  output logic       alarm,
  output logic [7:0] code
);

endmodule
