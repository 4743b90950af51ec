module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // START OF CHECKS
  // Every control output must be known from CHECK_DELAY cycles after its reset's release on. The
  // variant with EARLY_CHECK checks from the first cycle, before the resets have acted, and has to fail.
  parameter int CHECK_DELAY  = 4;
  parameter bit EARLY_CHECK  = 1'b0;
  parameter int IDLE_CYCLES  = 200;
  parameter int BATCH_EDGES  = 7;
  parameter int BATCH_CYCLES = 2000;  // limit for the batch to finish

  localparam int CORE_RESET_CYCLES   = 8;  // rst_n, clk cycles
  localparam int FABRIC_RESET_CYCLES = 4;  // hresetn, hclk cycles

  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_EDGE_COUNT  = 12'h008;
  localparam logic [11:0] ADDR_SLICE_SHIFT = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h030;

  // CLOCKS
  // Both at their functional periods, with an offset so that their edges do not meet
  logic clk = 1'b0;
  logic hclk = 1'b0;
  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #1.0 hclk = ~hclk;
  end

  // DESIGN PORTS
  logic         rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic         smp_ready;
  logic         edge_valid;
  logic [63:0]  edge_data;
  logic         edge_last;
  logic         edge_ready = 1'b1;
  logic         uniq_valid;
  logic [127:0] uniq_data;
  logic         uniq_last;
  logic         uniq_ready = 1'b1;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = 3'd0;
  logic [3:0]   hprot = 4'd3;
  logic         hmastlock = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         throttle;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  riu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_ready  (smp_ready),
    .edge_valid (edge_valid),
    .edge_data  (edge_data),
    .edge_last  (edge_last),
    .edge_ready (edge_ready),
    .uniq_valid (uniq_valid),
    .uniq_data  (uniq_data),
    .uniq_last  (uniq_last),
    .uniq_ready (uniq_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .throttle   (throttle),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RESETS
  // rst_n is released between clk edges; hresetn is released just after an hclk edge, as the fabric does
  bit core_settled = 1'b0;
  bit fabric_settled = 1'b0;
  bit core_checked = EARLY_CHECK;
  bit fabric_checked = EARLY_CHECK;
  int core_cycles = 0;
  int fabric_cycles = 0;

  initial begin : core_reset
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (CHECK_DELAY) @(posedge clk);
    core_settled = 1'b1;
    core_checked = 1'b1;
  end

  initial begin : fabric_reset
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    repeat (CHECK_DELAY) @(posedge hclk);
    fabric_settled = 1'b1;
    fabric_checked = 1'b1;
  end

  // CONTROL OUTPUTS
  // Sampled just before each edge of their own clock
  int unknown_count = 0;

  task automatic report_unknown(string name, string value, string domain, int cycle);
    unknown_count++;
    if (unknown_count <= 20) begin
      $error("four-state: %s = %s at %0.3f ns, %s cycle %0d after the check began", name, value, $realtime,
             domain, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown(smp_ready)) report_unknown("smp_ready", $sformatf("%b", smp_ready), "clk", core_cycles);
      if ($isunknown(edge_valid)) report_unknown("edge_valid", $sformatf("%b", edge_valid), "clk", core_cycles);
      if ($isunknown(edge_last)) report_unknown("edge_last", $sformatf("%b", edge_last), "clk", core_cycles);
      if ($isunknown(uniq_valid)) report_unknown("uniq_valid", $sformatf("%b", uniq_valid), "clk", core_cycles);
      if ($isunknown(uniq_last)) report_unknown("uniq_last", $sformatf("%b", uniq_last), "clk", core_cycles);
      if ($isunknown(throttle)) report_unknown("throttle", $sformatf("%b", throttle), "clk", core_cycles);
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out), "clk", core_cycles);
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      fabric_cycles++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", $sformatf("%b", hreadyout), "hclk", fabric_cycles);
      if ($isunknown(hresp)) report_unknown("hresp", $sformatf("%b", hresp), "hclk", fabric_cycles);
      if ($isunknown(irq)) report_unknown("irq", $sformatf("%b", irq), "hclk", fabric_cycles);
    end
  end

  // AHB-LITE MASTER
  // Address phase from one falling hclk edge, data phase from the next; the response is read at the
  // falling edge before the rising edge that ends the transfer
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic response);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : '0;
    while (hreadyout !== 1'b1) @(negedge hclk);
    read_data = hrdata;
    response = hresp;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic response;
    bus_access(1'b1, address, data, ignored, response);
    if (response !== 1'b0) $error("four-state: write of %h to %h answered %b", data, address, response);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic response;
    bus_access(1'b0, address, '0, data, response);
    if (response !== 1'b0) $error("four-state: read of %h answered %b", address, response);
  endtask

  // SAMPLER LINK
  // Edge k joins node k % 5 to node k % 5 + 8, so the batch has repeated and new IDs in every slice
  task automatic send_batch(int edges);
    int beat;
    beat = 0;
    while (beat * 2 < edges) begin
      logic [127:0] data;
      data = '0;
      for (int lane = 0; lane < 2; lane++) begin
        int edge_index;
        edge_index = beat * 2 + lane;
        data[64 * lane +: 30] = 30'(edge_index % 5);
        data[64 * lane + 32 +: 30] = 30'(edge_index % 5 + 8);
      end
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = data;
      @(posedge clk);
      while (smp_ready !== 1'b1) @(posedge clk);
      beat++;
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_data = '0;
  endtask

  // RUN
  int edge_beats = 0;
  int uniq_beats = 0;
  bit edge_finished = 1'b0;
  bit uniq_finished = 1'b0;

  always @(posedge clk) begin
    if (edge_valid === 1'b1 && edge_ready) begin
      edge_beats++;
      if (edge_last === 1'b1) edge_finished = 1'b1;
    end
    if (uniq_valid === 1'b1 && uniq_ready) begin
      uniq_beats++;
      if (uniq_last === 1'b1) uniq_finished = 1'b1;
    end
  end

  // The design's assertions are held off until both resets have acted, since their disable
  // condition is itself unknown in the first cycles from an unknown state
  initial begin : assertions
    $assertoff(0, dut);
    wait (core_settled && fabric_settled);
    $asserton(0, dut);
  end

  initial begin : main
    logic [31:0] status;
    int waited;

    // Idle inputs for IDLE_CYCLES of the slower clock
    wait (core_settled && fabric_settled);
    repeat (IDLE_CYCLES) @(posedge hclk);
    $display("four-state: %0d clk and %0d hclk cycles idle checked, %0d unknown values", core_cycles,
             fabric_cycles, unknown_count);

    // One short batch
    register_write(ADDR_IRQ_ENABLE, 32'h7);
    register_write(ADDR_EDGE_COUNT, 32'(BATCH_EDGES));
    register_write(ADDR_SLICE_SHIFT, 32'd0);
    register_write(ADDR_CTRL, 32'd1);
    send_batch(BATCH_EDGES);

    waited = 0;
    while (!(edge_finished && uniq_finished) && waited < BATCH_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (!(edge_finished && uniq_finished)) begin
      $error("four-state: the batch did not finish within %0d cycles (%0d edge beats, %0d unique beats)",
             BATCH_CYCLES, edge_beats, uniq_beats);
    end
    repeat (20) @(posedge clk);
    register_read(ADDR_STATUS, status);
    if (status[1] !== 1'b1) $error("four-state: STATUS reads %h after the batch, DONE not set", status);
    repeat (20) @(posedge clk);

    $display("four-state: batch of %0d edges gave %0d edge beats and %0d unique beats, STATUS %h, irq %b",
             BATCH_EDGES, edge_beats, uniq_beats, status, irq);
    $display("four-state: %0d clk and %0d hclk cycles checked in all, %0d unknown values", core_cycles,
             fabric_cycles, unknown_count);
    if (unknown_count > 0) $error("four-state: %0d unknown control output values", unknown_count);
    $finish;
  end

endmodule
