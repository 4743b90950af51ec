// Core register reads after two core data resets in quick succession, in one speed bin.
module riu_reset_pair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import riu_tb_pkg::*;

  // SPEED BIN
  parameter int CLK_PERIOD_PS = 1000;  // 1000 or 833
  parameter int VARIANTS      = 32;    // cases of each start state and gap, up to 32

  localparam int    HCLK_PERIOD_PS = 2000;
  localparam int    CLK_HIGH_PS    = CLK_PERIOD_PS / 2;
  localparam int    CLK_LOW_PS     = CLK_PERIOD_PS - CLK_HIGH_PS;
  localparam bit    FAST_BIN       = CLK_PERIOD_PS < 1000;
  localparam string BIN            = FAST_BIN ? "1.2 GHz" : "1.0 GHz";

  // Interface specification, Resets: rst_n low for at least 8 clk cycles, 9 in the 1.2 GHz bin
  localparam int RESET_CYCLES = FAST_BIN ? 9 : 8;

  // Interface specification, Resets and Transfers between the clocks: a core register access 6 hclk
  // cycles or more after rst_n rises has no ERROR, and a read waits at most 16 hclk cycles after a
  // reset ends. The bench allows one hclk cycle more for the access's place in its cycle.
  localparam int NO_ERROR_HCLK = 7;
  localparam int WAIT_HCLK     = 17;
  localparam int READ_BOUND    = 64;   // hclk cycles after the second release, then the case fails

  localparam int  DRIVE_PS   = 250;    // AHB inputs change this long after the hclk edge
  localparam real WATCHDOG   = 12.0 * real'(VARIANTS) * 2000.0;  // ns for the whole run

  // START STATES
  localparam int STATE_FINISHED  = 0;
  localparam int STATE_MID_BATCH = 1;
  localparam int STATE_IDLE      = 2;

  localparam int FINISHED_EDGES   = 240;
  localparam int FINISHED_UNIQUE  = 180;
  localparam int MID_BATCH_EDGES  = 2000;
  localparam int MID_BATCH_UNIQUE = 900;
  localparam int IDLE_EDGES       = 12;
  localparam int IDLE_UNIQUE      = 10;
  localparam int BATCH_TIMEOUT    = 20000;  // clk cycles

  // hclk rising edge after the clk rising edge where the fabric clock restarts, in ps
  localparam int PHASES = 8;
  localparam int PHASE_PS [PHASES] = '{110, 360, 610, 860, 1130, 1370, 1640, 1890};

  // REGISTERS READ AFTER THE RESETS
  localparam int READ_REGISTERS = 6;
  localparam logic [11:0] READ_ADDRESS [READ_REGISTERS] = '{
    ADDR_STATUS, ADDR_UNIQUE_COUNT0, ADDR_UNIQUE_COUNT0 + 12'h4, ADDR_UNIQUE_COUNT0 + 12'h8,
    ADDR_UNIQUE_COUNT0 + 12'hC, ADDR_BATCH_CYCLES};
  localparam string READ_NAME [READ_REGISTERS] = '{
    "STATUS", "UNIQUE_COUNT0", "UNIQUE_COUNT1", "UNIQUE_COUNT2", "UNIQUE_COUNT3", "BATCH_CYCLES"};

  // CLOCKS
  // clk has rising edges at whole multiples of its period. hclk restarts at a new phase against clk
  // when the bench asks, which it does only while hresetn is low.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit   hclk_align = 1'b0;
  int   hclk_phase_ps = PHASE_PS[0];

  initial begin : clk_generator
    forever begin
      clk = 1'b1;
      #(real'(CLK_HIGH_PS) / 1000.0);
      clk = 1'b0;
      #(real'(CLK_LOW_PS) / 1000.0);
    end
  end

  initial begin : hclk_generator
    #(real'(hclk_phase_ps) / 1000.0);
    forever begin
      if (hclk_align) begin
        @(posedge clk);
        #(real'(hclk_phase_ps) / 1000.0);
        hclk_align = 1'b0;
      end
      hclk = 1'b1;
      #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
      hclk = 1'b0;
      #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
    end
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
    .hsize      (3'd2),
    .hburst     (3'd0),
    .hprot      (4'd3),
    .hmastlock  (1'b0),
    .hwdata     (hwdata),
    .hready     (hreadyout),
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

  // FAILURES
  string case_name = "";
  int    case_failures = 0;
  int    failed_cases = 0;
  int    failures = 0;

  function automatic void fail(string message);
    failures++;
    case_failures++;
    if (case_failures <= 10) begin
      $display("reset pair FAIL at %0.3f ns, bin %s, case %s: %s", $realtime, BIN, case_name, message);
    end
  endfunction

  initial begin : watchdog
    #(WATCHDOG);
    $display("reset pair FAIL at %0.3f ns, bin %s, case %s: time-out of the whole run", $realtime, BIN, case_name);
    $display("reset pair %s: FAIL, time-out after %0.0f ns", BIN, WATCHDOG);
    $fatal(1, "reset pair: time-out");
  end

  // SAMPLER, RECEIVERS AND LINK CHECK
  // The sampler offers its beats back to back. After the first rst_n fall of the pair no beat is taken
  // and no output is valid: the batch is aborted and no START follows (Interface specification, Links
  // and Resets). The check starts at the fourth clk edge, when the core data reset is surely in force.
  logic [127:0] sampler_beats [$];
  bit           sampler_on = 1'b0;
  int           beats_taken = 0;
  bit           batch_ended = 1'b0;
  bit           back_pressure = 1'b0;
  bit           pair_started = 1'b0;
  int           edges_since_fall = 0;
  bit           links_reported = 1'b0;
  bit           in_gap = 1'b0;
  int           gap_edges = 0;        // clk edges that see rst_n high between the two assertions
  longint       clk_cycle = 0;

  always @(posedge clk) begin : clk_domain
    clk_cycle++;
    if (smp_valid && smp_ready === 1'b1) begin
      beats_taken++;
      if (sampler_beats.size() > 0) begin
        void'(sampler_beats.pop_front());
      end
    end
    if (uniq_valid === 1'b1 && uniq_ready && uniq_last === 1'b1) begin
      batch_ended = 1'b1;
    end

    if (in_gap && rst_n === 1'b1) begin
      gap_edges++;
    end

    if (pair_started) begin
      edges_since_fall++;
      if (edges_since_fall >= 4 && !links_reported &&
          (smp_ready !== 1'b0 || edge_valid !== 1'b0 || uniq_valid !== 1'b0)) begin
        fail($sformatf("smp_ready %b, edge_valid %b, uniq_valid %b %0d clk edges after the first rst_n fall", smp_ready,
                       edge_valid, uniq_valid, edges_since_fall));
        links_reported = 1'b1;
      end
      if (edges_since_fall >= 4) begin
        sampler_on = 1'b0;
        sampler_beats.delete();
      end
    end

    smp_valid <= sampler_on && sampler_beats.size() > 0;
    smp_data <= (sampler_beats.size() > 0) ? sampler_beats[0] : '0;
    edge_ready <= !back_pressure || (clk_cycle % 4 != 1);
    uniq_ready <= !back_pressure || (clk_cycle % 3 != 2);
  end

  // AHB-LITE MASTER
  // Inputs change DRIVE_PS after a rising hclk edge, and the slave's outputs are taken at the rising
  // edge, before it changes them. hready is the slave's own hreadyout.
  task automatic drive_address(input bit active, input bit write, input logic [11:0] address);
    #(real'(DRIVE_PS) / 1000.0);
    hsel = active;
    haddr = active ? address : 12'h0;
    hwrite = write;
    htrans = active ? 2'b10 : 2'b00;
  endtask

  // One transfer from the next rising edge; ERROR is 1, OKAY 0, and -1 a transfer that waited
  // READ_BOUND hclk cycles in a phase
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output int response, output logic [31:0] read_data);
    int waits;
    response = -1;
    read_data = 32'h0;
    @(posedge hclk);
    drive_address(1'b1, write, address);
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < READ_BOUND);
    drive_address(1'b0, 1'b0, 12'h0);
    if (waits >= READ_BOUND) begin
      return;
    end
    hwdata = write ? data : 32'h0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        response = (hresp === 1'b1) ? 1 : 0;
        read_data = hrdata;
        break;
      end
      waits++;
      if (waits >= READ_BOUND) begin
        break;
      end
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    int response;
    logic [31:0] ignored;
    bus_access(1'b1, address, data, response, ignored);
    if (response != 0) begin
      fail($sformatf("set-up write of %h to %h answered %0d, expected OKAY", data, address, response));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output bit okay);
    int response;
    bus_access(1'b0, address, 32'h0, response, data);
    okay = response == 0;
    if (!okay) begin
      fail($sformatf("set-up read of %h answered %s", address, response == 1 ? "ERROR" : "nothing"));
    end
  endtask

  // RESETS
  // Both resets with hclk restarted at a new phase; rst_n rises after hresetn
  task automatic both_resets(input int phase_ps);
    sampler_on = 1'b0;
    sampler_beats.delete();
    @(posedge hclk);
    #(real'(DRIVE_PS) / 1000.0);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge clk);
    #(real'(CLK_PERIOD_PS / 4) / 1000.0);
    rst_n = 1'b0;
    hclk_phase_ps = phase_ps;
    hclk_align = 1'b1;
    wait (!hclk_align);
    repeat (6) @(posedge hclk);
    #(real'(DRIVE_PS) / 1000.0);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #(real'(CLK_PERIOD_PS / 4) / 1000.0);
    rst_n = 1'b1;
    repeat (24) @(posedge hclk);
  endtask

  // rst_n low for RESET_CYCLES clk cycles from a quarter cycle after a clk edge
  task automatic core_reset();
    @(posedge clk);
    #(real'(CLK_PERIOD_PS / 4) / 1000.0);
    rst_n = 1'b0;
    #(real'(RESET_CYCLES * CLK_PERIOD_PS) / 1000.0);
    rst_n = 1'b1;
  endtask

  // The pair: each assertion of the bin's minimum length, or half a cycle longer, with rst_n high
  // for gap_halves half cycles between them. Times in ps from a clk edge.
  real second_rise = 0.0;

  task automatic reset_pair(input int fall_ps, input bit longer, input int gap_halves);
    int low_ps;
    int gap_ps;
    low_ps = RESET_CYCLES * CLK_PERIOD_PS + (longer ? CLK_PERIOD_PS / 2 : 0);
    gap_ps = (gap_halves * CLK_PERIOD_PS + 1) / 2;
    @(posedge clk);
    #(real'(fall_ps) / 1000.0);
    rst_n = 1'b0;
    edges_since_fall = 0;
    links_reported = 1'b0;
    pair_started = 1'b1;
    #(real'(low_ps) / 1000.0);
    rst_n = 1'b1;
    gap_edges = 0;
    in_gap = 1'b1;
    #(real'(gap_ps) / 1000.0);
    rst_n = 1'b0;
    in_gap = 1'b0;
    #(real'(low_ps) / 1000.0);
    rst_n = 1'b1;
    second_rise = $realtime;
  endtask

  // READS AFTER THE PAIR
  // Pipelined reads of the six registers in turn, the first address phase in the first hclk cycle
  // after the second release, until each has been answered OKAY. Interface specification, Resets and
  // Bus responses: ERROR while the fabric sees the core data reset (always for that first read), and
  // an OKAY read returns a snapshot taken after the second reset, so 0 in every bit of every register.
  int reads_done = 0;
  int reads_error = 0;
  int first_okay_hclk = -1;

  // register, end of its address phase, response and data of one read
  function automatic string read_text(int register_index, real address_end, bit error, logic [31:0] data);
    return $sformatf("read of %s, address phase ended at %0.3f ns (%0.1f hclk cycles after the second release): %s with %h",
                     READ_NAME[register_index], address_end, (address_end - second_rise) * 1000.0 / real'(HCLK_PERIOD_PS),
                     error ? "ERROR" : "OKAY", data);
  endfunction

  task automatic read_after_pair(input int first_register);
    bit answered [READ_REGISTERS];
    int answered_count;
    bit address_active;
    int address_register;
    bit data_active;
    int data_register;
    real data_address_end;
    int next_register;
    bit okay_seen;
    bit error_first;
    bit late_reported;
    bit aborted;
    real now;
    real after;
    string text;

    foreach (answered[index]) begin
      answered[index] = 1'b0;
    end
    answered_count = 0;
    reads_done = 0;
    reads_error = 0;
    first_okay_hclk = -1;
    okay_seen = 1'b0;
    error_first = 1'b0;
    late_reported = 1'b0;
    aborted = 1'b0;
    data_active = 1'b0;
    data_register = 0;
    data_address_end = 0.0;

    @(posedge hclk);
    address_active = 1'b1;
    address_register = first_register;
    next_register = (first_register + 1) % READ_REGISTERS;
    drive_address(1'b1, 1'b0, READ_ADDRESS[address_register]);

    forever begin
      @(posedge hclk);
      now = $realtime;
      after = (now - second_rise) * 1000.0 / real'(HCLK_PERIOD_PS);

      // ERROR takes two cycles
      if (hresp === 1'b1 && hreadyout === 1'b1 && !error_first) begin
        fail("ERROR response without its first cycle");
      end
      if ((hreadyout !== 1'b1 && hreadyout !== 1'b0) || (hresp !== 1'b1 && hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
      end
      error_first = hresp === 1'b1 && hreadyout === 1'b0;

      if (hreadyout === 1'b1) begin
        // the data phase ends at this edge
        if (data_active) begin
          reads_done++;
          text = read_text(data_register, data_address_end, hresp === 1'b1, hrdata);
          if (hresp === 1'b1) begin
            reads_error++;
            if (okay_seen) begin
              fail({text, ", after an OKAY answer, expected OKAY"});
            end else if ((data_address_end - second_rise) * 1000.0 >= real'(NO_ERROR_HCLK * HCLK_PERIOD_PS)) begin
              fail({text, ", expected OKAY this long after the release"});
            end
          end else begin
            if (reads_done == 1) begin
              fail({text, ", expected ERROR in the first hclk cycle after the release"});
            end
            if (hrdata !== 32'h0) begin
              fail({text, ", expected ERROR or 0 (stale OKAY)"});
            end
            if (!okay_seen) begin
              first_okay_hclk = int'(after);
            end
            okay_seen = 1'b1;
            if (!answered[data_register]) begin
              answered[data_register] = 1'b1;
              answered_count++;
            end
          end
        end

        // the address phase ends at this edge, and the next one starts
        data_active = address_active;
        data_register = address_register;
        data_address_end = now;
        if (answered_count < READ_REGISTERS && !aborted) begin
          address_active = 1'b1;
          address_register = next_register;
          next_register = (next_register + 1) % READ_REGISTERS;
        end else begin
          address_active = 1'b0;
        end
        if (!data_active && !address_active) begin
          drive_address(1'b0, 1'b0, 12'h0);
          break;
        end
        drive_address(address_active, 1'b0, READ_ADDRESS[address_register]);
      end else if (hresp === 1'b0 && data_active && !late_reported &&
                   (now - second_rise) * 1000.0 >= real'(WAIT_HCLK * HCLK_PERIOD_PS)) begin
        fail($sformatf("read of %s, address phase ended at %0.3f ns, still waits %0.1f hclk cycles after the second release (limit 16)",
                       READ_NAME[data_register], data_address_end, after));
        late_reported = 1'b1;
      end

      // a hang ends the case; the next case's fabric reset frees the bus
      if (!aborted && answered_count < READ_REGISTERS && after >= real'(READ_BOUND)) begin
        fail($sformatf("not every register answered OKAY within %0d hclk cycles of the second release (%0d of %0d, %0d reads)",
                       READ_BOUND, answered_count, READ_REGISTERS, reads_done));
        aborted = 1'b1;
        drive_address(1'b0, 1'b0, 12'h0);
        break;
      end
    end
  endtask

  // START STATES
  riu_random random;

  function automatic riu_batch make_batch(string name, int edge_count, int unique_ids);
    riu_batch batch;
    logic [29:0] pool [$];
    int shift;
    shift = int'(random.below(29));
    batch = new(name, edge_count, shift);
    uniform_pool(pool, unique_ids, shift, random);
    fill_from_pool(batch, pool, random);
    batch.make_beats(random);
    batch.predict();
    return batch;
  endfunction

  task automatic start_batch(riu_batch batch);
    register_write(ADDR_EDGE_COUNT, 32'(batch.edge_count));
    register_write(ADDR_SLICE_SHIFT, 32'(batch.slice_shift));
    sampler_beats = batch.smp_beats;
    beats_taken = 0;
    batch_ended = 1'b0;
    sampler_on = 1'b1;
    register_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic wait_beats(input int count);
    longint deadline;
    deadline = clk_cycle + BATCH_TIMEOUT;
    while (beats_taken < count && clk_cycle < deadline) begin
      @(posedge clk);
    end
    if (beats_taken < count) begin
      fail($sformatf("set-up batch: %0d sampler beats taken after %0d clk cycles, %0d wanted", beats_taken,
                     BATCH_TIMEOUT, count));
    end
  endtask

  // the batch ends at its last unique beat, and STATUS shows DONE within 16 hclk cycles
  task automatic finish_batch(riu_batch batch);
    logic [31:0] data;
    bit okay;
    longint deadline;
    deadline = clk_cycle + BATCH_TIMEOUT;
    while (!batch_ended && clk_cycle < deadline) begin
      @(posedge clk);
    end
    if (!batch_ended) begin
      fail($sformatf("set-up batch of %0d edges not finished after %0d clk cycles (%0d beats taken)", batch.edge_count,
                     BATCH_TIMEOUT, beats_taken));
      return;
    end
    repeat (20) @(posedge hclk);
    register_read(ADDR_STATUS, data, okay);
    if (okay && data !== batch.expected_status_end()) begin
      fail($sformatf("set-up: STATUS %h after the batch, expected %h", data, batch.expected_status_end()));
    end
  endtask

  // STATUS, the unique counts and BATCH_CYCLES as the set-up left them
  task automatic check_before(input logic [31:0] status, input bit counts_known, input riu_batch batch,
                              input bit cycles_zero);
    logic [31:0] data;
    bit okay;
    register_read(ADDR_STATUS, data, okay);
    if (okay && data !== status) begin
      fail($sformatf("set-up: STATUS %h before the resets, expected %h", data, status));
    end
    for (int slice = 0; slice < 4; slice++) begin
      register_read(ADDR_UNIQUE_COUNT0 + 12'(4 * slice), data, okay);
      if (okay && counts_known && data !== 32'(batch.unique_count[slice])) begin
        fail($sformatf("set-up: UNIQUE_COUNT%0d %0d before the resets, expected %0d", slice, data,
                       batch.unique_count[slice]));
      end
      if (okay && !counts_known && data !== 32'h0) begin
        fail($sformatf("set-up: UNIQUE_COUNT%0d %0d before the resets, expected 0", slice, data));
      end
    end
    register_read(ADDR_BATCH_CYCLES, data, okay);
    if (okay && (data === 32'h0) != cycles_zero) begin
      fail($sformatf("set-up: BATCH_CYCLES %0d before the resets", data));
    end
  endtask

  // CASES
  // The cases must include gaps that no clk edge sees, that one edge sees and that two edges see
  int cases_run = 0;
  int total_reads = 0;
  int total_errors = 0;
  int cases_by_edges [3] = '{0, 0, 0};

  function automatic string state_name(int state);
    case (state)
      STATE_FINISHED: return "finished";
      STATE_MID_BATCH: return "mid-batch";
      default: return "idle";
    endcase
  endfunction

  task automatic run_case(input int state, input int gap_halves, input int variant, input int index);
    riu_batch batch;
    int phase_ps;
    int fall_ps;
    bit longer;
    int target;
    logic [31:0] data;
    bit okay;

    // every hclk phase, with rst_n falling a quarter or three quarters into the clk cycle, and each
    // assertion of the minimum length or half a cycle longer
    phase_ps = PHASE_PS[variant % PHASES];
    fall_ps = ((variant / PHASES) % 2 == 0) ? CLK_PERIOD_PS / 4 : (3 * CLK_PERIOD_PS) / 4;
    longer = (variant / (2 * PHASES)) % 2 == 1;
    case_name = $sformatf("%0d %s, rst_n high %0d.%0d cycles, low %0d%s cycles, fall %0d ps after clk, hclk %0d ps after clk",
                          index, state_name(state), gap_halves / 2, 5 * (gap_halves % 2), RESET_CYCLES,
                          longer ? ".5" : "", fall_ps, phase_ps);
    case_failures = 0;
    pair_started = 1'b0;
    back_pressure = random.chance(50);

    both_resets(phase_ps);
    case (state)
      STATE_FINISHED: begin
        batch = make_batch("finished", FINISHED_EDGES, FINISHED_UNIQUE);
        start_batch(batch);
        finish_batch(batch);
        check_before(batch.expected_status_end(), 1'b1, batch, 1'b0);
      end
      STATE_MID_BATCH: begin
        batch = make_batch("mid-batch", MID_BATCH_EDGES, MID_BATCH_UNIQUE);
        start_batch(batch);
        target = 150 + int'(random.below(MID_BATCH_EDGES / 2 - 300));
        wait_beats(60);
        register_read(ADDR_STATUS, data, okay);
        if (okay && data !== 32'h1) begin
          fail($sformatf("set-up: STATUS %h in the batch, expected BUSY alone", data));
        end
        wait_beats(target);
      end
      default: begin
        batch = make_batch("idle", IDLE_EDGES, IDLE_UNIQUE);
        start_batch(batch);
        finish_batch(batch);
        core_reset();
        repeat (24) @(posedge hclk);
        check_before(32'h0, 1'b0, batch, 1'b1);
      end
    endcase

    reset_pair(fall_ps, longer, gap_halves);
    read_after_pair(index % READ_REGISTERS);
    repeat (4) @(posedge clk);
    pair_started = 1'b0;

    cases_run++;
    cases_by_edges[(gap_edges > 2) ? 2 : gap_edges]++;
    total_reads += reads_done;
    total_errors += reads_error;
    if (case_failures != 0) begin
      failed_cases++;
    end
    $display("reset pair %s: case %s: %s, clk edges in the gap %0d, %0d reads, %0d ERROR, first OKAY %0d hclk cycles after the release%s",
             BIN, case_name, case_failures == 0 ? "PASS" : "FAIL", gap_edges, reads_done, reads_error, first_okay_hclk,
             state == STATE_MID_BATCH ? $sformatf(", %0d beats taken", beats_taken) : "");
  endtask

  // RUN
  initial begin : test_program
    int index;
    if (CLK_PERIOD_PS != 1000 && CLK_PERIOD_PS != 833) begin
      $fatal(1, "reset pair: CLK_PERIOD_PS %0d is no speed bin", CLK_PERIOD_PS);
    end
    random = new(CLK_PERIOD_PS);
    riu_sensor_stim::alarm_level = 1'b0;
    riu_sensor_stim::code_value = 8'h00;
    index = 0;
    for (int state = 0; state < 3; state++) begin
      for (int gap_halves = 1; gap_halves <= 4; gap_halves++) begin
        for (int variant = 0; variant < VARIANTS; variant++) begin
          run_case(state, gap_halves, variant, index);
          index++;
        end
      end
    end
    if (VARIANTS == 32 && (cases_by_edges[0] == 0 || cases_by_edges[1] == 0 || cases_by_edges[2] == 0)) begin
      case_name = "all";
      fail("no case for some number of clk edges in the gap");
    end
    if (failures == 0) begin
      $display("reset pair %s: PASS, %0d cases (%0d, %0d and %0d with 0, 1 and 2 clk edges in the gap), %0d reads, %0d answered ERROR, %0.0f ns",
               BIN, cases_run, cases_by_edges[0], cases_by_edges[1], cases_by_edges[2], total_reads, total_errors,
               $realtime);
    end else begin
      $display("reset pair %s: FAIL, %0d of %0d cases, %0d failed checks", BIN, failed_cases, cases_run, failures);
      $error("reset pair %s: FAIL", BIN);
    end
    $finish;
  end

endmodule
