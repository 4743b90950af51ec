// Simulation model of the droop and thermal sensor, driven from the stimulus package.
module riu_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic [5:0] trim,
  output logic       alarm,
  output logic [7:0] code
);

  always_ff @(posedge clk) begin
    alarm <= enable & riu_sensor_stim::alarm_level;
    code <= riu_sensor_stim::code_value ^ {2'b0, trim};
  end

endmodule
