// Sensor settings, alarm-to-throttle path and sensor report sender on the core clock.
module riu_sensor_if
  import riu_ctrl_pkg::*;
(
  input  logic                      clk,
  input  logic                      ctl_rst,

  // SETTINGS FROM THE FABRIC
  input  logic                      settings_valid,
  input  logic [SETTINGS_WIDTH-1:0] settings_data,

  // SENSOR AND THROTTLE
  output logic                      sensor_enable,
  output logic [5:0]                sensor_trim,
  input  logic                      sensor_alarm,
  input  logic [7:0]                sensor_code,
  output logic                      throttle,

  // SENSOR REPORT HANDSHAKE
  output logic                      report_send,
  output logic [REPORT_WIDTH-1:0]   report_data,
  input  logic                      report_busy,
  input  logic [7:0]                report_last_code
);

  logic       throttle_mask;
  logic [7:0] throttle_hold;
  logic [7:0] hold_count;
  logic       holding;
  logic       alarm_captured;
  logic       alarm_unmasked;
  logic       alarm_previous;
  logic       alarm_event;
  logic       alarm_pending;
  logic [7:0] code;
  logic       resend;
  logic       launch;

  // SETTINGS COPIES
  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      sensor_enable <= 1'b0;
      sensor_trim <= 6'd0;
      throttle_mask <= 1'b0;
      throttle_hold <= 8'd0;
    end else if (settings_valid) begin
      sensor_enable <= settings_data[SETTINGS_ENABLE];
      sensor_trim <= settings_data[SETTINGS_TRIM +: 6];
      throttle_mask <= settings_data[SETTINGS_MASK];
      throttle_hold <= settings_data[SETTINGS_HOLD +: 8];
    end
  end

  // ALARM TO THROTTLE, capture, mask stage, hold counter, throttle flop
  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      alarm_captured <= 1'b0;
      alarm_unmasked <= 1'b0;
      throttle <= 1'b0;
      alarm_previous <= 1'b0;
    end else begin
      alarm_captured <= sensor_alarm;
      alarm_unmasked <= alarm_captured && !throttle_mask;
      throttle <= alarm_unmasked || holding;
      alarm_previous <= alarm_captured;
    end
  end

  // The count loads HOLD while the mask stage is high and then runs down, so throttle falls HOLD
  // cycles after the mask stage; MASK clears it before the load
  assign holding = (hold_count != 8'd0) && !throttle_mask;

  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      hold_count <= 8'd0;
    end else if (throttle_mask) begin
      hold_count <= 8'd0;
    end else if (alarm_unmasked) begin
      hold_count <= throttle_hold;
    end else if (hold_count != 8'd0) begin
      hold_count <= hold_count - 8'd1;
    end
  end

  assign alarm_event = alarm_captured && !alarm_previous;

  // SENSOR CODE, no reset
  always_ff @(posedge clk) begin
    code <= sensor_code;
  end

  // REPORT SEND DECISION
  assign report_data = {alarm_pending || alarm_event, code};
  assign report_send = (code != report_last_code) || report_data[REPORT_ALARM_EVENT] || resend;
  assign launch = report_send && !report_busy;

  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      alarm_pending <= 1'b0;
      resend <= 1'b1;
    end else begin
      alarm_pending <= report_data[REPORT_ALARM_EVENT] && !launch;
      resend <= resend && !launch;
    end
  end

endmodule
