// Sensor stimulus written by the testbench and read by the sensor simulation model.
package riu_sensor_stim;

  bit  alarm_level;
  byte code_value;

endpackage
