// Control pocket: AHB-Lite register bank, clock-domain crossings, resets and the sensor interface.
module riu_ctrl
  import riu_ctrl_pkg::*;
(
  // AHB-LITE, fabric clock
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,      // accepted and ignored
  input  logic [3:0]  hprot,       // accepted and ignored
  input  logic        hmastlock,   // accepted and ignored
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // CORE CLOCK, RESETS AND TEST
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        core_rst,

  // BATCH START
  output logic        start_req,
  output logic [12:0] start_edge_count,
  output logic [4:0]  start_slice_shift,

  // SEQUENCER STATUS
  input  logic        stat_busy,
  input  logic        stat_done,
  input  logic        stat_err_table,
  input  logic        stat_err_list,
  input  logic        stat_start_refused,
  input  logic [43:0] stat_unique_count,
  input  logic [31:0] stat_batch_cycles,

  // SENSOR AND THROTTLE
  output logic        sensor_enable,
  output logic [5:0]  sensor_trim,
  input  logic        sensor_alarm,
  input  logic [7:0]  sensor_code,
  output logic        throttle
);

  logic                      ctl_rst;
  logic                      control_reset_synced;
  logic                      control_reset_seen;
  logic                      link_rst;
  logic                      core_blocked;
  logic                      epoch;
  logic                      epoch_synced;

  logic [3:0]                read_index;
  logic [31:0]               read_data;
  logic                      write_enable;
  logic [3:0]                write_index;
  logic                      status_ready;
  logic                      report_ready;
  logic                      start_blocked;

  logic                      start_send;
  logic [START_WIDTH-1:0]    start_data;
  logic                      start_busy;
  logic                      start_valid;
  logic [START_WIDTH-1:0]    start_held;
  logic                      start_clk;

  logic                      settings_send;
  logic [SETTINGS_WIDTH-1:0] settings_data;
  logic                      settings_busy;
  logic                      settings_valid;
  logic [SETTINGS_WIDTH-1:0] settings_held;

  logic                      status_send;
  logic [STATUS_WIDTH-1:0]   status_data;
  logic                      status_busy;
  logic                      status_valid;
  logic [STATUS_WIDTH-1:0]   status_held;

  logic                      report_send;
  logic [REPORT_WIDTH-1:0]   report_data;
  logic                      report_busy;
  logic                      report_valid;
  logic [REPORT_WIDTH-1:0]   report_held;

  // RESETS
  riu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  riu_reset_sync u_control_reset (
    .clk       (clk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_out   (ctl_rst)
  );

  // FABRIC ENDS OF THE HANDSHAKES
  // They stay in reset after hresetn until the core control reset has been seen to rise and fall, so
  // neither side can take a request or an acknowledge that was still in a synchronizer from before.
  riu_sync u_control_reset_sync (
    .clk (hclk),
    .d   (ctl_rst),
    .q   (control_reset_synced)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      control_reset_seen <= 1'b0;
    end else if (control_reset_synced) begin
      control_reset_seen <= 1'b1;
    end
  end

  assign link_rst = !hresetn || !control_reset_seen || control_reset_synced;

  // CORE STATE SEEN FROM THE FABRIC
  riu_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_rst),
    .q   (core_blocked)
  );

  riu_sync u_epoch_sync (
    .clk (hclk),
    .d   (epoch),
    .q   (epoch_synced)
  );

  // AHB-LITE SLAVE
  riu_ahb_slave u_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .core_blocked  (core_blocked),
    .status_ready  (status_ready),
    .report_ready  (report_ready),
    .start_blocked (start_blocked),
    .read_index    (read_index),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_index   (write_index)
  );

  // REGISTER BANK
  riu_ctrl_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .hwdata        (hwdata),
    .write_enable  (write_enable),
    .write_index   (write_index),
    .read_index    (read_index),
    .read_data     (read_data),
    .status_ready  (status_ready),
    .report_ready  (report_ready),
    .start_blocked (start_blocked),
    .irq           (irq),
    .link_rst      (link_rst),
    .core_blocked  (core_blocked),
    .epoch_synced  (epoch_synced),
    .start_send    (start_send),
    .start_data    (start_data),
    .start_busy    (start_busy),
    .settings_send (settings_send),
    .settings_data (settings_data),
    .settings_busy (settings_busy),
    .status_valid  (status_valid),
    .status_data   (status_held),
    .report_valid  (report_valid),
    .report_data   (report_held)
  );

  // START, FABRIC TO CORE
  riu_cdc_handshake #(
    .WIDTH (START_WIDTH),
    .GATED (1'b1)
  ) u_start_handshake (
    .test_mode (test_mode),
    .src_clk   (hclk),
    .src_rst   (link_rst),
    .src_send  (start_send),
    .src_data  (start_data),
    .src_busy  (start_busy),
    .dst_clk   (clk),
    .dst_rst   (ctl_rst),
    .dst_valid (start_valid),
    .held_data (start_held)
  );

  riu_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start_valid),
    .test_en   (test_mode),
    .gated_clk (start_clk)
  );

  // Batch values have no reset: the sequencer reads them only with start_req
  always_ff @(posedge start_clk) begin
    start_edge_count <= start_held[START_SLICE_SHIFT-1:0];
    start_slice_shift <= start_held[START_SLICE_SHIFT +: 5];
  end

  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      start_req <= 1'b0;
    end else begin
      start_req <= start_valid;
    end
  end

  // SENSOR SETTINGS, FABRIC TO CORE
  riu_cdc_handshake #(
    .WIDTH (SETTINGS_WIDTH),
    .GATED (1'b0)
  ) u_settings_handshake (
    .test_mode (test_mode),
    .src_clk   (hclk),
    .src_rst   (link_rst),
    .src_send  (settings_send),
    .src_data  (settings_data),
    .src_busy  (settings_busy),
    .dst_clk   (clk),
    .dst_rst   (ctl_rst),
    .dst_valid (settings_valid),
    .held_data (settings_held)
  );

  // STATUS, CORE TO FABRIC
  riu_ctrl_status u_status (
    .clk                (clk),
    .ctl_rst            (ctl_rst),
    .core_rst           (core_rst),
    .start_req          (start_req),
    .stat_busy          (stat_busy),
    .stat_done          (stat_done),
    .stat_err_table     (stat_err_table),
    .stat_err_list      (stat_err_list),
    .stat_start_refused (stat_start_refused),
    .stat_unique_count  (stat_unique_count),
    .stat_batch_cycles  (stat_batch_cycles),
    .epoch              (epoch),
    .send               (status_send),
    .data               (status_data),
    .busy               (status_busy),
    .last_sent          (status_held[STATUS_LEVEL_WIDTH-1:0])
  );

  riu_cdc_handshake #(
    .WIDTH (STATUS_WIDTH),
    .GATED (1'b1)
  ) u_status_handshake (
    .test_mode (test_mode),
    .src_clk   (clk),
    .src_rst   (ctl_rst),
    .src_send  (status_send),
    .src_data  (status_data),
    .src_busy  (status_busy),
    .dst_clk   (hclk),
    .dst_rst   (link_rst),
    .dst_valid (status_valid),
    .held_data (status_held)
  );

  // SENSOR INTERFACE
  riu_sensor_if u_sensor_if (
    .clk              (clk),
    .ctl_rst          (ctl_rst),
    .settings_valid   (settings_valid),
    .settings_data    (settings_held),
    .sensor_enable    (sensor_enable),
    .sensor_trim      (sensor_trim),
    .sensor_alarm     (sensor_alarm),
    .sensor_code      (sensor_code),
    .throttle         (throttle),
    .report_send      (report_send),
    .report_data      (report_data),
    .report_busy      (report_busy),
    .report_last_code (report_held[7:0])
  );

  riu_cdc_handshake #(
    .WIDTH (REPORT_WIDTH),
    .GATED (1'b0)
  ) u_report_handshake (
    .test_mode (test_mode),
    .src_clk   (clk),
    .src_rst   (ctl_rst),
    .src_send  (report_send),
    .src_data  (report_data),
    .src_busy  (report_busy),
    .dst_clk   (hclk),
    .dst_rst   (link_rst),
    .dst_valid (report_valid),
    .held_data (report_held)
  );

endmodule
