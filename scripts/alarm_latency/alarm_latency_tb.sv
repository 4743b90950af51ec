// Alarm to throttle latency of the top at HOLD 0 and 255, for its RTL or its routed netlist.
module alarm_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES   = 8;   // rst_n, clk cycles
  localparam int FABRIC_RESET_CYCLES = 4;   // hresetn, hclk cycles
  localparam int RISE_CYCLES         = 3;
  localparam int FALL_CYCLES         = 3;   // plus HOLD
  localparam int HIGH_CYCLES         = 10;  // alarm high before it falls
  localparam int SETTLE_CYCLES       = 40;  // settings word through its handshake
  localparam int WATCHDOG_NS         = 20000;

  localparam logic [11:0] ADDR_SENSOR_CTRL   = 12'h024;
  localparam logic [11:0] ADDR_THROTTLE_MASK = 12'h02C;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #1.0 hclk = ~hclk;
  end

  // DESIGN PORTS
  logic         rst_n = 1'b0;
  logic         smp_ready;
  logic         edge_valid;
  logic [63:0]  edge_data;
  logic         edge_last;
  logic         uniq_valid;
  logic [127:0] uniq_data;
  logic         uniq_last;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         throttle;
  logic [8:0]   scan_out;

  riu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (1'b0),
    .smp_data   (128'd0),
    .smp_ready  (smp_ready),
    .edge_valid (edge_valid),
    .edge_data  (edge_data),
    .edge_last  (edge_last),
    .edge_ready (1'b1),
    .uniq_valid (uniq_valid),
    .uniq_data  (uniq_data),
    .uniq_last  (uniq_last),
    .uniq_ready (1'b1),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (3'd0),
    .hprot      (4'd3),
    .hmastlock  (1'b0),
    .hwdata     (hwdata),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .throttle   (throttle),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // RESETS
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $fatal(1, "alarm latency: no end after %0d ns", WATCHDOG_NS);
  end

  // AHB-LITE MASTER
  // Address phase from one falling hclk edge, data phase from the next
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    hwrite = write;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : '0;
    while (hreadyout !== 1'b1) @(negedge hclk);
    read_data = hrdata;
    if (hresp !== 1'b0) $error("alarm latency: access to %h answered %b", address, hresp);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bus_access(1'b0, address, '0, data);
  endtask

  // ALARM
  // The sensor's output follows alarm_level at the next clk edge, edge n. The count is of the edges
  // after n until throttle reads the new level, sampled at the falling edge, or -1 past the limit.
  task automatic alarm_delay(input bit level, input int limit, output int delay);
    @(negedge clk);
    riu_sensor_stim::alarm_level = level;
    @(posedge clk);
    @(negedge clk);
    if (dut.u_sensor.alarm !== level) $error("alarm latency: the sensor's alarm did not follow the stimulus");
    delay = -1;
    for (int count = 0; count <= limit; count++) begin
      if (throttle === level) begin
        delay = count;
        break;
      end
      @(negedge clk);
    end
  endtask

  // RUN
  int failures = 0;

  task automatic measure(input int hold);
    logic [31:0] mask;
    int rise;
    int fall;

    register_write(ADDR_THROTTLE_MASK, {16'h0, 8'(hold), 8'h0});
    register_read(ADDR_THROTTLE_MASK, mask);
    if (mask !== {16'h0, 8'(hold), 8'h0}) begin
      $error("alarm latency: HOLD %0d: THROTTLE_MASK reads %h", hold, mask);
      failures++;
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (throttle !== 1'b0) begin
      $error("alarm latency: HOLD %0d: throttle %b before the alarm", hold, throttle);
      failures++;
    end

    alarm_delay(1'b1, RISE_CYCLES + 20, rise);
    repeat (HIGH_CYCLES) @(posedge clk);
    alarm_delay(1'b0, FALL_CYCLES + hold + 20, fall);
    $display("alarm latency: HOLD %0d: rise %0d cycles, fall %0d cycles (-1 is never)", hold, rise, fall);
    if (rise != RISE_CYCLES) begin
      $error("alarm latency: HOLD %0d: rise %0d cycles, expected %0d", hold, rise, RISE_CYCLES);
      failures++;
    end
    if (fall != FALL_CYCLES + hold) begin
      $error("alarm latency: HOLD %0d: fall %0d cycles, expected %0d", hold, fall, FALL_CYCLES + hold);
      failures++;
    end
    repeat (HIGH_CYCLES) @(posedge clk);
  endtask

  initial begin
    riu_sensor_stim::alarm_level = 1'b0;
    riu_sensor_stim::code_value = 8'h00;
    wait (rst_n && hresetn);
    repeat (SETTLE_CYCLES) @(posedge clk);
    register_write(ADDR_SENSOR_CTRL, 32'h1);
    measure(0);
    measure(255);
    if (failures == 0) begin
      $display("alarm latency: PASS");
    end else begin
      $error("alarm latency: FAIL, %0d checks failed", failures);
    end
    $finish;
  end

endmodule
