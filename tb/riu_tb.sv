module riu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import riu_tb_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period = 1.0;
  real hclk_high = 1.003;  // fabric clock 0.35% off 2 ns, so the phase between the clocks drifts
  real hclk_low = 1.004;
  real hclk_phase = 0.377;
  real watchdog_ns = 150000.0;
  bit cycle_trace = 1'b0;  // +cycle_trace: print each batch's port timing for the cycle model

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic         smp_ready;
  logic         edge_valid;
  logic [63:0]  edge_data;
  logic         edge_last;
  logic         edge_ready = 1'b0;
  logic         uniq_valid;
  logic [127:0] uniq_data;
  logic         uniq_last;
  logic         uniq_ready = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = 3'd0;
  logic [3:0]   hprot = 4'b0011;
  logic         hmastlock = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         throttle;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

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

  // ERRORS
  int errors = 0;
  string first_errors [$];
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("CHECK FAILED at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
    end
    if (first_errors.size() < 5) begin
      first_errors.push_back(message);
    end
    if (errors >= 200) begin
      finish_run();
    end
  endfunction

  // test names of a run, separated by commas
  function automatic void split_names(string text, ref string names [$]);
    int first;
    first = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        names.push_back(text.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (first_errors[index]) begin
        $display("first failure %0d: %s", index + 1, first_errors[index]);
      end
      $display("BENCH FAIL test=%s: %0d failed checks", test_name, errors);
    end
    $finish;
  endfunction

  // SHARED STATE OF THE CLK DOMAIN
  // Agents and monitors of the clk domain run in one block, in a fixed order
  riu_random agent_random;
  bit           monitors_on = 1'b0;
  logic [127:0] smp_queue [$];
  bit           smp_showing = 1'b0;
  bit           smp_flush = 1'b0;
  int           smp_gap_percent = 0;
  bit           smp_idle_valid = 1'b0;
  bit           smp_hold = 1'b0;
  int           smp_taken = 0;
  longint       smp_first_cycle = -1;
  longint       smp_last_cycle = -1;
  logic [63:0]  exp_edge [$];
  logic [127:0] exp_uniq [$];
  int           exp_edge_total = 0;
  int           exp_uniq_total = 0;
  int           edge_seen = 0;
  int           uniq_seen = 0;
  longint       last_uniq_cycle = -1;
  int           edge_ready_percent = 100;
  int           uniq_ready_percent = 100;
  int           long_stall_per_mille = 0;
  int           edge_stall_left = 0;
  int           uniq_stall_left = 0;
  bit           edge_hold = 1'b0;
  logic [64:0]  edge_held = '0;
  bit           uniq_hold = 1'b0;
  logic [128:0] uniq_held = '0;
  bit           rst_seen1 = 1'b0;
  bit           rst_seen2 = 1'b0;
  bit           rst_seen3 = 1'b0;
  bit           core_reset_active = 1'b1;
  longint       ready_first_cycle = -1;
  real          last_uniq_time = 0.0;
  riu_batch     armed = null;
  bit           rearm_on_reset = 1'b0;
  int           alarm_quiet = 0;

  // THROTTLE LOG AND HOLD BOUND
  // throttle after each clk edge, kept for the last 4,096 edges, and the longest HOLD that the core's
  // copy may hold, from the THROTTLE_MASK writes seen on the bus
  localparam int THROTTLE_LOG = 4096;
  logic         throttle_log [THROTTLE_LOG];
  longint       throttle_logged = -1;
  int           hold_bound = 0;
  int           hold_written = 0;
  real          hold_written_ns = 0.0;

  // the last THROTTLE_MASK write: its value, the hclk edge that ended its data phase, and the first
  // and last clk edges at which the core's copy may take it (after that edge, within 32 clk cycles)
  int           mask_writes = 0;
  real          mask_write_ns = 0.0;
  logic [31:0]  mask_write_value = '0;
  int           mask_writes_placed = 0;
  longint       mask_first_edge = 0;
  longint       mask_last_edge = 0;
  longint       slot_edge_next = -1;   // edge m of a write that the test places exactly, else -1
  longint       mask_write_edge = -1;

  // PORT TIMING OF THE BATCH, for the cycle model (+cycle_trace)
  // The clk cycles of the sampler's offers and of every transfer on the three links, and the ready
  // levels that the sinks drive, from the edge that arms the batch on
  longint       trace_armed = 0;
  longint       trace_offer [$];
  longint       trace_smp [$];
  logic [127:0] trace_beat [$];
  longint       trace_edge [$];
  longint       trace_uniq [$];
  bit           trace_edge_ready [$];
  bit           trace_uniq_ready [$];

  // load the expectations of a batch
  function automatic void arm(riu_batch batch);
    armed = batch;
    smp_queue = batch.smp_beats;
    exp_edge = batch.edge_beats;
    exp_uniq = batch.uniq_beats;
    exp_edge_total = exp_edge.size();
    exp_uniq_total = exp_uniq.size();
    smp_taken = 0;
    edge_seen = 0;
    uniq_seen = 0;
    smp_first_cycle = -1;
    smp_last_cycle = -1;
    last_uniq_cycle = -1;
    ready_first_cycle = -1;
    trace_armed = cycle;
    trace_offer.delete();
    trace_smp.delete();
    trace_beat.delete();
    trace_edge.delete();
    trace_uniq.delete();
    trace_edge_ready.delete();
    trace_uniq_ready.delete();
  endfunction

  function automatic void disarm();
    armed = null;
    smp_queue.delete();
    smp_flush = 1'b1;
    exp_edge.delete();
    exp_uniq.delete();
  endfunction

  function automatic bit batch_drained();
    return smp_queue.size() == 0 && exp_edge.size() == 0 && exp_uniq.size() == 0;
  endfunction

  // CLK DOMAIN: RESET TRACKING, SAMPLER, SINKS, MONITORS
  always @(posedge clk) begin : clk_domain
    bit in_reset;
    bit last_cleared;
    bit advance;
    logic [63:0] expected_edge;
    logic [127:0] expected_uniq;

    cycle <= cycle + 1;

    // rst_n changes between edges here, so its two synchronizer flops assert the core data reset exactly two edges later
    in_reset = !rst_seen2;
    last_cleared = !rst_seen2 && !rst_seen3;

    if (monitors_on && in_reset) begin
      if (smp_ready !== 1'b0 || edge_valid !== 1'b0 || uniq_valid !== 1'b0) begin
        fail($sformatf("link handshake high in a core data reset (smp_ready %b, edge_valid %b, uniq_valid %b)",
                       smp_ready, edge_valid, uniq_valid));
      end
      if (last_cleared && (edge_last !== 1'b0 || uniq_last !== 1'b0)) begin
        fail($sformatf("edge_last %b, uniq_last %b in a core data reset", edge_last, uniq_last));
      end
    end

    // sampler transfer
    advance = 1'b0;
    if (monitors_on && !in_reset) begin
      if (smp_ready === 1'b1 && ready_first_cycle < 0) begin
        ready_first_cycle = cycle;
      end
      if (smp_ready === 1'b1 && smp_queue.size() == 0) begin
        fail("smp_ready high with every beat of the batch taken");
      end
      if (smp_valid && smp_ready === 1'b1) begin
        advance = 1'b1;
        if (smp_showing) begin
          void'(smp_queue.pop_front());
          smp_taken++;
          if (cycle_trace) begin
            trace_smp.push_back(cycle);
            trace_beat.push_back(smp_data);
          end
          if (smp_first_cycle < 0) begin
            smp_first_cycle = cycle;
          end
          smp_last_cycle = cycle;
        end else begin
          fail($sformatf("sampler beat taken beyond the batch (data %h)", smp_data));
        end
      end
    end

    // edge stream
    if (monitors_on && !in_reset) begin
      if (edge_hold) begin
        if (edge_valid !== 1'b1) begin
          fail("edge_valid fell while edge_ready was low");
        end else if ({edge_last, edge_data} !== edge_held) begin
          fail($sformatf("edge beat changed while stalled: %h to %h", edge_held, {edge_last, edge_data}));
        end
      end
      if (edge_valid === 1'b1 && uniq_valid === 1'b1) begin
        fail("edge_valid and uniq_valid high together");
      end
      if (edge_valid === 1'b1 && edge_ready) begin
        if (exp_edge.size() == 0) begin
          fail($sformatf("edge beat %h (last %b) with none expected", edge_data, edge_last));
        end else begin
          if (smp_queue.size() != 0) begin
            fail($sformatf("edge beat sent with %0d sampler beats still to take", smp_queue.size()));
          end
          expected_edge = exp_edge.pop_front();
          if (cycle_trace) begin
            trace_edge.push_back(cycle);
          end
          if (edge_data !== expected_edge) begin
            fail($sformatf("edge beat %0d of %0d: expected %h, seen %h", edge_seen, exp_edge_total,
                           expected_edge, edge_data));
          end
          if (edge_last !== (exp_edge.size() == 0)) begin
            fail($sformatf("edge beat %0d of %0d: edge_last %b", edge_seen, exp_edge_total, edge_last));
          end
          edge_seen++;
        end
      end
    end

    // unique list
    if (monitors_on && !in_reset) begin
      if (uniq_hold) begin
        if (uniq_valid !== 1'b1) begin
          fail("uniq_valid fell while uniq_ready was low");
        end else if ({uniq_last, uniq_data} !== uniq_held) begin
          fail($sformatf("unique beat changed while stalled: %h to %h", uniq_held, {uniq_last, uniq_data}));
        end
      end
      if (uniq_valid === 1'b1 && exp_edge.size() != 0) begin
        fail($sformatf("uniq_valid before the edge stream ended (%0d edge beats left)", exp_edge.size()));
      end
      if (uniq_valid === 1'b1 && uniq_ready) begin
        last_uniq_cycle = cycle;
        last_uniq_time = $realtime;
        if (exp_uniq.size() == 0) begin
          fail($sformatf("unique beat %h (last %b) with none expected", uniq_data, uniq_last));
        end else begin
          expected_uniq = exp_uniq.pop_front();
          if (cycle_trace) begin
            trace_uniq.push_back(cycle);
          end
          if (uniq_data !== expected_uniq) begin
            fail($sformatf("unique beat %0d of %0d: expected %h, seen %h", uniq_seen, exp_uniq_total,
                           expected_uniq, uniq_data));
          end
          if (uniq_last !== (exp_uniq.size() == 0)) begin
            fail($sformatf("unique beat %0d of %0d: uniq_last %b", uniq_seen, exp_uniq_total, uniq_last));
          end
          uniq_seen++;
        end
      end
    end

    if (cycle_trace && armed != null) begin
      trace_edge_ready.push_back(edge_ready);
      trace_uniq_ready.push_back(uniq_ready);
    end

    edge_hold = edge_valid === 1'b1 && !edge_ready;
    edge_held = {edge_last, edge_data};
    uniq_hold = uniq_valid === 1'b1 && !uniq_ready;
    uniq_held = {uniq_last, uniq_data};

    // a core data reset ends the batch in flight
    if (in_reset && !core_reset_active) begin
      smp_taken = 0;
      ready_first_cycle = -1;
      exp_edge.delete();
      exp_uniq.delete();
      smp_queue.delete();
      smp_flush = 1'b1;
      if (rearm_on_reset && armed != null) begin
        arm(armed);
        smp_flush = 1'b0;
      end
    end
    core_reset_active = in_reset;

    // throttle only follows an alarm, and holds for at most HOLD cycles after it
    if (riu_sensor_stim::alarm_level) begin
      alarm_quiet = 0;
    end else if (alarm_quiet < 1000) begin
      alarm_quiet++;
    end
    if ($realtime > hold_written_ns + 300.0 * clk_period) begin
      hold_bound = hold_written;
    end
    if (monitors_on && throttle === 1'b1 && alarm_quiet > 6 + hold_bound) begin
      fail($sformatf("throttle high %0d cycles after the alarm's last high cycle, HOLD at most %0d", alarm_quiet,
                     hold_bound));
    end
    throttle_log[cycle % THROTTLE_LOG] = throttle;
    throttle_logged = cycle;

    // transfer window of the last THROTTLE_MASK write
    if (mask_writes_placed != mask_writes && $realtime > mask_write_ns) begin
      mask_writes_placed = mask_writes;
      mask_first_edge = cycle + 1;
      mask_last_edge = cycle + 1;
    end else if ($realtime <= mask_write_ns + 32.0 * clk_period) begin
      mask_last_edge = cycle + 1;
    end

    // next sampler beat
    if (smp_flush) begin
      smp_flush = 1'b0;
      if (smp_showing) begin
        advance = 1'b1;
      end
    end
    if (advance || !smp_valid || (!smp_showing && smp_queue.size() > 0)) begin
      if (smp_hold) begin
        // a held sampler offers nothing; a beat already offered stays until it transfers
        smp_valid <= 1'b0;
        smp_showing = 1'b0;
      end else if (smp_queue.size() > 0) begin
        if (!advance && smp_valid) begin
          smp_data <= smp_queue[0];
          smp_showing = 1'b1;
          if (cycle_trace) begin
            trace_offer.push_back(cycle);
          end
        end else if (agent_random.chance(smp_gap_percent)) begin
          smp_valid <= 1'b0;
          smp_showing = 1'b0;
        end else begin
          smp_valid <= 1'b1;
          smp_data <= smp_queue[0];
          smp_showing = 1'b1;
          if (cycle_trace) begin
            trace_offer.push_back(cycle);
          end
        end
      end else begin
        smp_valid <= smp_idle_valid;
        smp_data <= agent_random.wide();
        smp_showing = 1'b0;
      end
    end

    // receivers
    if (edge_stall_left > 0) begin
      edge_stall_left--;
      edge_ready <= 1'b0;
    end else if (agent_random.below(1000) < long_stall_per_mille) begin
      edge_stall_left = agent_random.range(20, 400);
      edge_ready <= 1'b0;
    end else begin
      edge_ready <= agent_random.chance(edge_ready_percent);
    end
    if (uniq_stall_left > 0) begin
      uniq_stall_left--;
      uniq_ready <= 1'b0;
    end else if (agent_random.below(1000) < long_stall_per_mille) begin
      uniq_stall_left = agent_random.range(20, 400);
      uniq_ready <= 1'b0;
    end else begin
      uniq_ready <= agent_random.chance(uniq_ready_percent);
    end

    rst_seen3 = rst_seen2;
    rst_seen2 = rst_seen1;
    rst_seen1 = rst_n;
  end

  // HCLK DOMAIN: AHB RESPONSE RULES AND FABRIC RESET
  bit ahb_monitor_on = 1'b0;
  bit hresetn_seen = 1'b0;
  bit error_first = 1'b0;

  bit mask_write_phase = 1'b0;

  always @(posedge hclk) begin : hclk_domain
    // THROTTLE_MASK writes, at the edge that ends the data phase
    if (hresetn && mask_write_phase && hready === 1'b1 && hresp === 1'b0) begin
      mask_writes++;
      mask_write_ns = $realtime;
      mask_write_value = hwdata & THROTTLE_MASK_FIELDS;
      mask_write_edge = slot_edge_next;
      hold_written = int'(hwdata[15:8]);
      hold_written_ns = $realtime;
      if (hold_written > hold_bound) begin
        hold_bound = hold_written;
      end
    end
    if (!hresetn) begin
      mask_write_phase = 1'b0;
      hold_written = 0;
      hold_written_ns = $realtime;
    end else if (hready === 1'b1) begin
      mask_write_phase = hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b1 && hsize === 3'd2 &&
                         haddr === ADDR_THROTTLE_MASK;
    end

    if (ahb_monitor_on) begin
      if (!hresetn_seen) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail($sformatf("AHB outputs not idle in fabric reset (hreadyout %b, hresp %b)", hreadyout, hresp));
        end
        if (irq !== 1'b0) begin
          fail("irq high in fabric reset");
        end
      end else begin
        if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1)) begin
          fail("ERROR response without its second cycle");
        end
        if (!error_first && hresp === 1'b1 && hreadyout === 1'b1) begin
          fail("ERROR response without its first cycle");
        end
      end
    end
    error_first = hresetn_seen && hresp === 1'b1 && hreadyout === 1'b0;
    hresetn_seen = hresetn;
  end

  // THROTTLE AGAINST THE MODEL
  // Checked after every clk edge while armed. The core's copy of the settings takes a THROTTLE_MASK
  // write at one edge of its transfer window that the bench cannot see, so every edge of the window
  // starts a candidate state of its own. A candidate whose throttle differs from the port is dropped,
  // one that has not taken the write by the window's end too, and the run fails when none is left.
  // A write that the test places at a known edge m starts one candidate, at m. The sensor stays
  // enabled while the model is armed, and the window holds one write at a time.
  bit            model_armed = 1'b0;
  throttle_state model_states [$];
  bit            model_taken [$];     // the candidate's copy holds the pending write
  logic [1:0]    model_cases [$];     // the candidate took MASK under a high throttle, alarm low (0) or high (1)
  bit            model_pending = 1'b0;
  logic [31:0]   model_value = '0;
  real           model_first_ns = 0.0;
  real           model_last_ns = 0.0;
  longint        model_edge = -1;     // known edge m of the pending write, or -1
  int            model_writes_seen = 0;
  logic          model_alarm = 1'b0;  // sensor alarm output after the last edge
  longint        model_cycles = 0;
  int            model_most = 0;
  int            model_transfers = 0;
  int            model_mask_low = 0;  // transfers that set MASK under a high throttle, in every candidate left
  int            model_mask_high = 0;
  int            model_placed = 0;    // writes at a known edge m
  int            model_placed_low = 0;
  int            model_placed_high = 0;

  function automatic void model_arm(logic [31:0] settings);
    throttle_state state;
    state = '0;
    state.mask = settings[0];
    state.hold = settings[15:8];
    model_states.delete();
    model_taken.delete();
    model_cases.delete();
    model_states.push_back(state);
    model_taken.push_back(1'b0);
    model_cases.push_back(2'b00);
    model_pending = 1'b0;
    model_writes_seen = mask_writes;
    model_alarm = riu_sensor_stim::alarm_level;
    model_cycles = 0;
    model_most = 1;
    model_transfers = 0;
    model_mask_low = 0;
    model_mask_high = 0;
    model_placed = 0;
    model_placed_low = 0;
    model_placed_high = 0;
    model_armed = 1'b1;
  endfunction

  always @(posedge clk) begin : throttle_model
    throttle_state next_states [$];
    bit next_taken [$];
    logic [1:0] next_cases [$];
    throttle_state state;
    throttle_state next;
    logic [1:0] cases;
    string expected;
    bit stay;
    bit take;
    int same;
    next_states.delete();
    next_taken.delete();
    next_cases.delete();
    if (model_armed) begin
      // throttle after the last edge
      expected = "";
      for (int index = model_states.size() - 1; index >= 0; index--) begin
        expected = {expected, model_states[index].level ? "1" : "0"};
        if (throttle !== model_states[index].level) begin
          model_states.delete(index);
          model_taken.delete(index);
          model_cases.delete(index);
        end
      end
      model_cycles++;
      if (model_states.size() == 0) begin
        fail($sformatf("throttle %b after clk edge %0d, the model gives %s (one level a candidate)", throttle, cycle,
                       expected));
        model_armed = 1'b0;
      end
    end

    if (model_armed) begin
      // a THROTTLE_MASK write whose data phase has ended
      if (model_writes_seen != mask_writes && $realtime > mask_write_ns) begin
        if (model_pending || model_writes_seen + 1 != mask_writes) begin
          fail("bench: THROTTLE_MASK written again within the transfer window of the write before");
        end
        model_writes_seen = mask_writes;
        model_pending = 1'b1;
        model_value = mask_write_value;
        model_first_ns = mask_write_ns;
        model_last_ns = mask_write_ns + 32.0 * clk_period;
        model_edge = mask_write_edge;
        model_transfers++;
        model_placed += int'(model_edge >= 0);
      end

      // the next edge, cycle + 1, with the copy kept or taking the write at it
      if (model_pending && model_edge >= 0) begin
        stay = cycle + 1 < model_edge;
        take = cycle + 1 == model_edge;
        if (take && !($realtime > model_first_ns && $realtime <= model_last_ns)) begin
          fail($sformatf("bench: THROTTLE_MASK write placed at edge %0d, outside its transfer window", model_edge));
        end
      end else begin
        stay = !model_pending || $realtime < model_last_ns;
        take = model_pending && $realtime > model_first_ns && $realtime <= model_last_ns;
      end
      foreach (model_states[index]) begin
        state = model_states[index];
        if (!model_pending || model_taken[index]) begin
          next_states.push_back(throttle_next(state, model_alarm, state.mask, state.hold, 1'b0));
          next_taken.push_back(model_taken[index]);
          next_cases.push_back(model_cases[index]);
        end else begin
          if (stay) begin
            next_states.push_back(throttle_next(state, model_alarm, state.mask, state.hold, 1'b0));
            next_taken.push_back(1'b0);
            next_cases.push_back(model_cases[index]);
          end
          if (take) begin
            next = throttle_next(state, model_alarm, model_value[0], model_value[15:8], 1'b0);
            cases = model_cases[index];
            if (next.mask && !state.mask && next.level) begin
              cases[state.captured] = 1'b1;
            end
            next_states.push_back(next);
            next_taken.push_back(1'b1);
            next_cases.push_back(cases);
          end
        end
      end

      // candidates that have become equal; a case counts only where every history that merges has it
      model_states.delete();
      model_taken.delete();
      model_cases.delete();
      foreach (next_states[index]) begin
        same = -1;
        foreach (model_states[other]) begin
          if (model_states[other] == next_states[index] && model_taken[other] == next_taken[index]) begin
            same = other;
          end
        end
        if (same < 0) begin
          model_states.push_back(next_states[index]);
          model_taken.push_back(next_taken[index]);
          model_cases.push_back(next_cases[index]);
        end else begin
          model_cases[same] &= next_cases[index];
        end
      end
      if (model_states.size() > model_most) begin
        model_most = model_states.size();
      end
      if (model_states.size() == 0) begin
        fail("no candidate of the throttle model took the THROTTLE_MASK write within its transfer window");
        model_armed = 1'b0;
      end

      // the window ends: the write is in every candidate left
      if (model_pending && !stay) begin
        model_pending = 1'b0;
        cases = 2'b11;
        foreach (model_states[index]) begin
          model_taken[index] = 1'b0;
          cases &= model_cases[index];
          model_cases[index] = 2'b00;
        end
        model_mask_low += int'(cases[0]);
        model_mask_high += int'(cases[1]);
        if (model_edge >= 0) begin
          model_placed_low += int'(cases[0]);
          model_placed_high += int'(cases[1]);
        end
      end
    end
    model_alarm = riu_sensor_stim::alarm_level;
  end

  // INPUT DRIVERS
  // Only module processes change the design's inputs, because the simulator wakes no logic on a write from a class
  localparam int OP_ACCESS = 0;
  localparam int OP_IDLE_WRITES = 1;
  localparam int OP_READ_BEHIND_WRITE = 2;
  localparam int OP_SECOND_ERROR_CYCLE = 3;
  localparam int OP_WRITE_IN_RESET = 4;

  real         rst_n_rise_time = 0.0;
  real         hresetn_rise_time = 0.0;
  real         hresetn_fall_time = 0.0;
  longint      hresetn_fall_cycle = 0;
  real         hclk_period = 2.007;
  int          bus_op = OP_ACCESS;
  bit          bus_write = 1'b0;
  logic [11:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic [2:0]  bus_size = 3'd2;
  bit          bus_at_edge = 1'b0;
  logic [31:0] bus_read_data = '0;
  int          bus_response = 0;
  int          bus_requested = 0;
  int          bus_completed = 0;
  event        bus_go;
  event        bus_finished;
  int          core_reset_periods = 0;
  int          core_reset_requested = 0;
  int          core_reset_completed = 0;
  event        core_reset_go;
  event        core_reset_finished;
  int          fabric_reset_periods = 0;
  int          fabric_reset_requested = 0;
  int          fabric_reset_completed = 0;
  event        fabric_reset_go;
  event        fabric_reset_finished;

  // one AHB transfer; inputs change and outputs are sampled at the falling hclk edge
  task automatic bus_access();
    bit taken;
    int waits;
    bus_read_data = '0;
    bus_response = RESP_RESET;
    if (!bus_at_edge) begin
      @(negedge hclk);
    end

    // address phase; hburst, hprot and hmastlock have no effect
    hsel = 1'b1;
    haddr = bus_address;
    hwrite = bus_write;
    hsize = bus_size;
    hburst = agent_random.chance(50) ? 3'd0 : 3'd1;
    hprot = 4'(agent_random.below(16));
    hmastlock = agent_random.chance(10);
    htrans = 2'b10;
    forever begin
      if (!hresetn) begin
        htrans = 2'b00;
        return;
      end
      taken = hready === 1'b1;
      @(negedge hclk);
      if (taken) begin
        break;
      end
    end

    // data phase
    htrans = 2'b00;
    hmastlock = 1'b0;
    hwdata = bus_write ? bus_write_data : agent_random.next32();
    waits = 0;
    forever begin
      if (!hresetn) begin
        return;
      end
      if (hready === 1'b1) begin
        bus_read_data = hrdata;
        bus_response = (hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
        @(negedge hclk);
        return;
      end
      waits++;
      if (waits == 40) begin
        fail($sformatf("%s of %h waits more than 40 hclk cycles", bus_write ? "write" : "read", bus_address));
      end
      @(negedge hclk);
    end
  endtask

  // idle, busy and unselected write transfers to EDGE_COUNT
  task automatic bus_idle_writes();
    @(negedge hclk);
    hsel = 1'b1;
    haddr = ADDR_EDGE_COUNT;
    hwrite = 1'b1;
    hsize = 3'd2;
    htrans = 2'b00;
    @(negedge hclk);
    hwdata = 32'h0000_0FFF;
    hsel = 1'b0;
    htrans = 2'b10;
    @(negedge hclk);
    htrans = 2'b01;
    hsel = 1'b1;
    hwdata = 32'h0000_0EEE;
    @(negedge hclk);
    htrans = 2'b00;
    hwdata = 32'h0000_0DDD;
    @(negedge hclk);
  endtask

  // a read of one register in the data phase of a write to it
  task automatic bus_read_behind_write();
    @(negedge hclk);
    hsel = 1'b1;
    haddr = bus_address;
    hwrite = 1'b1;
    hsize = 3'd2;
    htrans = 2'b10;
    while (hready !== 1'b1) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    hwrite = 1'b0;
    hwdata = bus_write_data;
    while (hready !== 1'b1) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    htrans = 2'b00;
    while (hready !== 1'b1) begin
      @(negedge hclk);
    end
    bus_read_data = hrdata;
    bus_response = (hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
    @(negedge hclk);
  endtask

  // a write to bus_address presented in the second cycle of an ERROR; bus_write low turns it into IDLE there
  task automatic bus_second_error_cycle();
    @(negedge hclk);
    hsel = 1'b1;
    haddr = 12'h100;
    hwrite = 1'b1;
    hsize = 3'd2;
    htrans = 2'b10;
    @(negedge hclk);
    haddr = bus_address;
    hwdata = 32'h0;
    while (!(hready === 1'b1 && hresp === 1'b1)) begin
      @(negedge hclk);
    end
    if (!bus_write) begin
      htrans = 2'b00;
    end
    @(negedge hclk);
    htrans = 2'b00;
    hwdata = bus_write_data;
    while (hready !== 1'b1) begin
      @(negedge hclk);
    end
    bus_response = (hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
    @(negedge hclk);
  endtask

  // a write driven while hresetn is low
  task automatic bus_write_in_reset();
    @(negedge hclk);
    hsel = 1'b1;
    haddr = bus_address;
    hwrite = 1'b1;
    hsize = 3'd2;
    htrans = 2'b10;
    @(negedge hclk);
    htrans = 2'b00;
    hwdata = bus_write_data;
    @(negedge hclk);
  endtask

  initial begin : bus_driver
    forever begin
      while (bus_completed == bus_requested) begin
        @(bus_go);
      end
      case (bus_op)
        OP_IDLE_WRITES: bus_idle_writes();
        OP_READ_BEHIND_WRITE: bus_read_behind_write();
        OP_SECOND_ERROR_CYCLE: bus_second_error_cycle();
        OP_WRITE_IN_RESET: bus_write_in_reset();
        default: bus_access();
      endcase
      bus_completed++;
      -> bus_finished;
    end
  end

  // rst_n low for exactly a number of clk periods from a random point of the cycle; 0 releases it
  initial begin : core_reset_driver
    real offset;
    forever begin
      while (core_reset_completed == core_reset_requested) begin
        @(core_reset_go);
      end
      if (core_reset_periods == 0) begin
        @(negedge clk);
      end else begin
        @(posedge clk);
        offset = clk_period * (0.1 + 0.8 * real'(agent_random.below(1000)) / 1000.0);
        #(offset);
        rst_n = 1'b0;
        repeat (core_reset_periods) @(posedge clk);
        #(offset);
      end
      rst_n = 1'b1;
      rst_n_rise_time = $realtime;
      core_reset_completed++;
      -> core_reset_finished;
    end
  end

  // hresetn low for a number of hclk periods, changed at falling hclk edges like every AHB input; 0 releases it
  initial begin : fabric_reset_driver
    forever begin
      while (fabric_reset_completed == fabric_reset_requested) begin
        @(fabric_reset_go);
      end
      @(negedge hclk);
      if (fabric_reset_periods != 0) begin
        hresetn = 1'b0;
        hresetn_fall_time = $realtime;
        hresetn_fall_cycle = cycle;
        repeat (fabric_reset_periods) @(negedge hclk);
      end
      hresetn = 1'b1;
      hresetn_rise_time = $realtime;
      fabric_reset_completed++;
      -> fabric_reset_finished;
    end
  end

  // ROUTE CHECK COUNTS
  // Written only by the route check module, which make route-full binds into the design for the route_full test
  bit route_check_bound = 1'b0;
  int route_check_errors = 0;
  int route_full_cycles = 0;    // cycles with 16 route entries taken and every response entry reserved
  int route_full_reached = 0;   // times that this began
  int route_queue_most = 0;     // most routes held between their write and their beat's assembly
  int route_store_slots = 0;

  // REFERENCE MODEL CASES, read from files that the reference model writes
  logic [31:0]  case_summary [0:15];
  logic [127:0] case_smp [0:2047];
  logic [63:0]  case_edge [0:2047];
  logic [127:0] case_uniq [0:2047];
  logic [31:0]  case_cycles [0:1];   // BATCH_CYCLES of the cycle model, and with the old found-key stall
  logic [15:0]  throttle_case [0:4095];

  // TEST PROGRAM
  // A class, so that the simulator compiles every task once instead of at each call
  riu_random test_random;

  class riu_tb_program;

    // AHB MASTER
    task automatic bus_request(int op, bit write, logic [11:0] address, logic [31:0] write_data, logic [2:0] size,
                               bit at_edge, output logic [31:0] read_data, output int response);
      bus_op = op;
      bus_write = write;
      bus_address = address;
      bus_write_data = write_data;
      bus_size = size;
      bus_at_edge = at_edge;
      bus_requested++;
      -> bus_go;
      while (bus_completed < bus_requested) begin
        @(bus_finished);
      end
      read_data = bus_read_data;
      response = bus_response;
    endtask

    // at_edge: the caller is at a falling hclk edge and the address phase starts there
    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output int response,
                              input bit at_edge = 1'b0);
      bus_request(OP_ACCESS, write, address, write_data, size, at_edge, read_data, response);
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit at_edge = 1'b0);
      logic [31:0] unused;
      int response;
      ahb_access(1'b1, address, data, 3'd2, unused, response, at_edge);
      if (response != RESP_OKAY) begin
        fail($sformatf("write of %h to %h: response %0d, expected OKAY", data, address, response));
      end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit at_edge = 1'b0);
      int response;
      ahb_access(1'b0, address, 32'h0, 3'd2, data, response, at_edge);
      if (response != RESP_OKAY) begin
        fail($sformatf("read of %h: response %0d, expected OKAY", address, response));
      end
    endtask

    task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
      end
    endtask

    // CLOCK AND RESET HELPERS
    task automatic wait_clk(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_hclk(int count);
      repeat (count) @(posedge hclk);
    endtask

    task automatic wait_until_time(real time_ns);
      if ($realtime < time_ns) begin
        #(time_ns - $realtime);
      end
    endtask

    task automatic core_reset(int periods);
      core_reset_periods = periods;
      core_reset_requested++;
      -> core_reset_go;
      while (core_reset_completed < core_reset_requested) begin
        @(core_reset_finished);
      end
    endtask

    // ends at the falling hclk edge where hresetn rises
    task automatic fabric_reset(int periods);
      fabric_reset_periods = periods;
      fabric_reset_requested++;
      -> fabric_reset_go;
      while (fabric_reset_completed < fabric_reset_requested) begin
        @(fabric_reset_finished);
      end
    endtask

    task automatic power_on();
      monitors_on = 1'b0;
      ahb_monitor_on = 1'b0;
      wait_clk(24);
      ahb_monitor_on = 1'b1;
      fabric_reset(0);
      core_reset(0);
      wait_clk(4);
      @(negedge clk);
      monitors_on = 1'b1;
      wait_hclk(16);
    endtask

    // REGISTER SHADOWS
    logic [31:0] shadow_edge_count = 0;
    logic [31:0] shadow_slice_shift = 0;
    logic [31:0] shadow_sensor_ctrl = 0;
    logic [31:0] shadow_mask = 0;
    int irq_enable_shadow = 0;

    // sensor settings and the mask reach the core within 32 clk cycles
    task automatic write_settings(logic [31:0] sensor_ctrl, logic [31:0] mask, logic [31:0] irq_enable);
      reg_write(ADDR_SENSOR_CTRL, sensor_ctrl);
      reg_write(ADDR_THROTTLE_MASK, mask);
      reg_write(ADDR_IRQ_ENABLE, irq_enable);
      shadow_sensor_ctrl = sensor_ctrl & 32'h3F01;
      shadow_mask = mask & THROTTLE_MASK_FIELDS;
      irq_enable_shadow = int'(irq_enable & 32'h7);
      wait_clk(34);
    endtask

    task automatic forget_fabric_registers();
      shadow_edge_count = 0;
      shadow_slice_shift = 0;
      shadow_sensor_ctrl = 0;
      shadow_mask = 0;
      irq_enable_shadow = 0;
    endtask

    task automatic check_fabric_registers(string what);
      reg_check(ADDR_EDGE_COUNT, shadow_edge_count, {what, ": EDGE_COUNT"});
      reg_check(ADDR_SLICE_SHIFT, shadow_slice_shift, {what, ": SLICE_SHIFT"});
      reg_check(ADDR_SENSOR_CTRL, shadow_sensor_ctrl, {what, ": SENSOR_CTRL"});
      reg_check(ADDR_THROTTLE_MASK, shadow_mask, {what, ": THROTTLE_MASK"});
      reg_check(ADDR_IRQ_ENABLE, 32'(irq_enable_shadow), {what, ": IRQ_ENABLE"});
    endtask

    // irq follows IRQ_STATUS and IRQ_ENABLE at the same edge
    task automatic check_irq_line(string what);
      logic [31:0] pending;
      reg_read(ADDR_IRQ_STATUS, pending);
      if (irq !== |(pending[2:0] & 3'(irq_enable_shadow))) begin
        fail($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, irq, pending, irq_enable_shadow));
      end
    endtask

    // core registers after a core data reset: OKAY and 0
    task automatic check_core_cleared(string what);
      logic [31:0] data;
      reg_check(ADDR_STATUS, 32'h0, {what, ": STATUS"});
      for (int slice = 0; slice < 4; slice++) begin
        reg_check(ADDR_UNIQUE_COUNT0 + 12'(4 * slice), 32'h0, $sformatf("%s: UNIQUE_COUNT%0d", what, slice));
      end
      reg_check(ADDR_BATCH_CYCLES, 32'h0, {what, ": BATCH_CYCLES"});
      reg_check(ADDR_CTRL, 32'h0, {what, ": CTRL"});
    endtask

    // BATCH HELPERS
    longint start_cycle = 0;

    task automatic configure(riu_batch batch);
      reg_write(ADDR_EDGE_COUNT, 32'(batch.edge_count));
      reg_write(ADDR_SLICE_SHIFT, 32'(batch.slice_shift));
      shadow_edge_count = 32'(batch.edge_count) & 32'h1FFF;
      shadow_slice_shift = 32'(batch.slice_shift) & 32'h1F;
    endtask

    // STATUS right after an accepted START shows the new batch, and smp_ready rises in time
    task automatic check_started(riu_batch batch, longint write_end);
      logic [31:0] status;
      longint deadline;
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_START_REFUSED] !== 1'b0 || status[STATUS_BUSY] === status[STATUS_DONE]) begin
        fail($sformatf("%s: STATUS %h right after START, expected BUSY or DONE alone", batch.name, status));
      end else if (status[STATUS_DONE] && !batch_drained()) begin
        fail($sformatf("%s: STATUS right after START shows DONE before the batch ended", batch.name));
      end

      // the last batch's errors are cleared by the start
      if (!batch.err_table && status[STATUS_ERR_TABLE] !== 1'b0) begin
        fail($sformatf("%s: STATUS %h right after START shows ERR_TABLE", batch.name, status));
      end
      if (!batch.err_list && status[STATUS_ERR_LIST] !== 1'b0) begin
        fail($sformatf("%s: STATUS %h right after START shows ERR_LIST", batch.name, status));
      end
      deadline = write_end + 37;
      while (ready_first_cycle < 0 && cycle <= deadline) begin
        @(negedge clk);
      end
      if (ready_first_cycle < 0 || ready_first_cycle > deadline) begin
        fail($sformatf("%s: smp_ready rose %0d cycles after the START write (limit 32 + 4)", batch.name,
                       ready_first_cycle < 0 ? -1 : ready_first_cycle - write_end));
      end
    endtask

    // An accepted START clears the errors, counts and BATCH_CYCLES at once. The sampler is held until they
    // are read, so the counts must be 0. The register read first rotates, because only that read waits for
    // the snapshot taken just after the start.
    bit hold_at_start = 1'b0;
    int clear_checks = 0;

    task automatic check_cleared(riu_batch batch, longint write_end);
      logic [31:0] data;
      int first;
      int register_index;
      first = clear_checks % 5;
      clear_checks++;
      for (int step = 0; step < 5; step++) begin
        register_index = (first + step) % 5;
        if (register_index == 4) begin
          reg_read(ADDR_STATUS, data);
          if (data !== 32'h1) begin
            fail($sformatf("%s: STATUS %h right after an accepted START with no beat taken, expected BUSY alone",
                           batch.name, data));
          end
        end else begin
          reg_read(ADDR_UNIQUE_COUNT0 + 12'(4 * register_index), data);
          if (data !== 32'h0) begin
            fail($sformatf("%s: UNIQUE_COUNT%0d %0d right after an accepted START with no beat taken, expected 0",
                           batch.name, register_index, data));
          end
        end
      end
      reg_read(ADDR_BATCH_CYCLES, data);
      if (longint'(data) > cycle - write_end) begin
        fail($sformatf("%s: BATCH_CYCLES %0d right after START, %0d cycles after the START write", batch.name, data,
                       cycle - write_end));
      end
      if (smp_taken != 0) begin
        fail($sformatf("%s: %0d sampler beats taken while the sampler was held", batch.name, smp_taken));
      end
      smp_hold = 1'b0;
    endtask

    task automatic start(riu_batch batch);
      longint write_end;
      @(negedge clk);
      smp_hold = hold_at_start;
      arm(batch);
      start_cycle = cycle;
      reg_write(ADDR_CTRL, 32'h1);
      write_end = cycle;
      if (hold_at_start) begin
        check_cleared(batch, write_end);
      end
      check_started(batch, write_end);
    endtask

    task automatic launch(riu_batch batch);
      batch.predict();
      configure(batch);
      start(batch);
    endtask

    task automatic wait_drained(riu_batch batch, int timeout_cycles);
      longint deadline;
      deadline = cycle + timeout_cycles;
      while (!batch_drained() && cycle < deadline) begin
        @(negedge clk);
      end
      if (!batch_drained()) begin
        fail($sformatf("%s: not finished after %0d cycles: %0d sampler beats, %0d edge beats and %0d unique beats left",
                       batch.name, timeout_cycles, smp_queue.size(), exp_edge.size(), exp_uniq.size()));
        disarm();
      end
    endtask

    // a change in the core shows within 16 hclk cycles
    task automatic wait_status_done(output logic [31:0] status);
      real issued;
      bit late;
      late = 1'b0;
      for (int attempt = 0; attempt < 60; attempt++) begin
        issued = $realtime;
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_DONE] && !status[STATUS_BUSY]) begin
          return;
        end
        if (!late && issued - last_uniq_time > 17.0 * hclk_period) begin
          fail($sformatf("STATUS %h without DONE more than 16 hclk cycles after the last unique beat", status));
          late = 1'b1;
        end
      end
      fail($sformatf("STATUS never showed DONE (last %h)", status));
    endtask

    task automatic check_counts(riu_batch batch, string what);
      logic [31:0] data;
      for (int slice = 0; slice < 4; slice++) begin
        reg_read(ADDR_UNIQUE_COUNT0 + 12'(4 * slice), data);
        if (data !== 32'(batch.unique_count[slice])) begin
          fail($sformatf("%s %s: UNIQUE_COUNT%0d %0d, expected %0d", batch.name, what, slice, data,
                         batch.unique_count[slice]));
        end
      end
    endtask

    // BATCH_CYCLES counts from the accepting edge, which is 1 to 5 edges before smp_ready is seen high
    function automatic bit cycles_plausible(logic [31:0] value);
      longint lower;
      longint upper;
      lower = last_uniq_cycle - ready_first_cycle + 1;
      upper = last_uniq_cycle - ready_first_cycle + 5;
      return longint'(value) >= lower && longint'(value) <= upper;
    endfunction

    // PORT TIMING FOR THE CYCLE MODEL
    // Edges count from the one at which smp_ready is first seen high. An offer counts from the first
    // edge that sees its beat valid, and a ready level from the first edge after the batch was armed.
    task automatic print_times(string what, longint times [$], longint origin);
      string line;
      line = "";
      foreach (times[index]) begin
        line = {line, $sformatf(" %0d", times[index] - origin)};
        if (index % 32 == 31 || index == times.size() - 1) begin
          $display("TRACE %s%s", what, line);
          line = "";
        end
      end
    endtask

    task automatic print_levels(string what, bit levels [$]);
      string line;
      logic [3:0] digit;
      line = "";
      for (int index = 0; index < levels.size(); index += 4) begin
        digit = 4'd0;
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          if (index + bit_index < levels.size()) begin
            digit[bit_index] = levels[index + bit_index];
          end
        end
        line = {line, $sformatf("%h", digit)};
        if (index % 256 == 252 || index + 4 >= levels.size()) begin
          $display("TRACE %s %s", what, line);
          line = "";
        end
      end
    endtask

    task automatic print_trace(riu_batch batch, logic [31:0] batch_cycles);
      if (!cycle_trace) begin
        return;
      end
      $display("TRACE batch %s edge_count %0d slice_shift %0d batch_cycles %0d ready_from %0d", batch.name,
               batch.edge_count, batch.slice_shift, batch_cycles, trace_armed - ready_first_cycle);
      for (int index = 0; index < trace_beat.size(); index += 4) begin
        $display("TRACE beats %h %h %h %h", trace_beat[index],
                 (index + 1 < trace_beat.size()) ? trace_beat[index + 1] : 128'h0,
                 (index + 2 < trace_beat.size()) ? trace_beat[index + 2] : 128'h0,
                 (index + 3 < trace_beat.size()) ? trace_beat[index + 3] : 128'h0);
      end
      print_times("offer", trace_offer, ready_first_cycle - 1);
      print_times("smp", trace_smp, ready_first_cycle);
      print_times("edge", trace_edge, ready_first_cycle);
      print_times("uniq", trace_uniq, ready_first_cycle);
      print_levels("edge_ready", trace_edge_ready);
      print_levels("uniq_ready", trace_uniq_ready);
      $display("TRACE end");
    endtask

    task automatic check_end(riu_batch batch, bit refused_expected = 1'b0);
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] expected;
      wait_status_done(status);
      expected = batch.expected_status_end();
      expected[STATUS_START_REFUSED] = refused_expected;
      if (status !== expected) begin
        fail($sformatf("%s: STATUS %h, expected %h", batch.name, status, expected));
      end
      check_counts(batch, "at the end");
      reg_read(ADDR_BATCH_CYCLES, data);
      last_batch_cycles = data;
      print_trace(batch, data);
      if (!cycles_plausible(data)) begin
        fail($sformatf("%s: BATCH_CYCLES %0d, expected %0d to %0d", batch.name, data,
                       last_uniq_cycle - ready_first_cycle + 1, last_uniq_cycle - ready_first_cycle + 5));
      end
      reg_read(ADDR_IRQ_STATUS, data);
      expected = 32'h0;
      expected[IRQ_DONE] = 1'b1;
      expected[IRQ_ERROR] = batch.err_table || batch.err_list;
      if ((data & 32'h5) !== expected) begin
        fail($sformatf("%s: IRQ_STATUS %h, expected DONE and ERROR bits %h", batch.name, data, expected));
      end
      if (irq !== |(data[2:0] & 3'(irq_enable_shadow))) begin
        fail($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", batch.name, irq, data, irq_enable_shadow));
      end
      reg_write(ADDR_IRQ_STATUS, 32'h5);
      check_irq_line({batch.name, " after W1C"});
      reg_read(ADDR_IRQ_STATUS, data);
      if ((data & 32'h5) != 0) begin
        fail($sformatf("%s: IRQ_STATUS %h after W1C", batch.name, data));
      end
    endtask

    logic [31:0] last_batch_cycles = 0;

    task automatic run_batch(riu_batch batch, int timeout_cycles = 40000);
      launch(batch);
      note(batch.summary());
      wait_drained(batch, timeout_cycles);
      check_end(batch);
    endtask

    task automatic traffic(int gap_percent, bit idle_valid, int edge_percent, int uniq_percent, int stall_per_mille);
      smp_gap_percent = gap_percent;
      smp_idle_valid = idle_valid;
      edge_ready_percent = edge_percent;
      uniq_ready_percent = uniq_percent;
      long_stall_per_mille = stall_per_mille;
    endtask

    // BATCH BUILDERS

    function automatic riu_batch random_batch(string name, int edge_count, int shift, int unique_ids);
      riu_batch batch;
      logic [29:0] pool [$];
      batch = new(name, edge_count, shift);
      random_pool(pool, unique_ids, test_random);
      fill_from_pool(batch, pool, test_random);
      batch.make_beats(test_random);
      batch.predict();
      return batch;
    endfunction

    function automatic riu_batch uniform_batch(string name, int edge_count, int shift, int unique_ids);
      riu_batch batch;
      logic [29:0] pool [$];
      batch = new(name, edge_count, shift);
      uniform_pool(pool, unique_ids, shift, test_random);
      fill_from_pool(batch, pool, test_random);
      batch.make_beats(test_random);
      batch.predict();
      return batch;
    endfunction

    // edges straight from an endpoint list, in order
    function automatic riu_batch listed_batch(string name, int shift, logic [29:0] endpoints [$]);
      riu_batch batch;
      if (endpoints.size() % 2 != 0) begin
        endpoints.push_back(endpoints[0]);
      end
      batch = new(name, endpoints.size() / 2, shift);
      for (int index = 0; index < batch.edge_count; index++) begin
        batch.src[index] = endpoints[2 * index];
        batch.dst[index] = endpoints[2 * index + 1];
      end
      batch.make_beats(test_random);
      batch.predict();
      return batch;
    endfunction

    // SPILL CHAIN
    // Every set of the chain is filled by a key of its own and the key displaced from the set before it,
    // so every set of the chain spills, and relabel finds each displaced key only by probing.
    localparam int SPILL_CHAIN = 500;

    function automatic riu_batch spill_batch(string name, int first, int shift);
      logic [29:0] stream [4][$];
      logic [29:0] endpoints [$];
      int salt;
      salt = int'(test_random.below(30000));
      for (int slice = 0; slice < 4; slice++) begin
        // one own key in each later set of the chain
        for (int step = 1; step <= SPILL_CHAIN; step++) begin
          stream[slice].push_back(make_id({3'd1, 16'(salt + step), 9'((first + step) % SETS)}, 2'(slice), shift));
        end
        // the first set full, then the whole store
        for (int index = 0; index < WAYS + STORE_DEPTH; index++) begin
          stream[slice].push_back(make_id({3'd2, 16'(salt + index), 9'(first)}, 2'(slice), shift));
        end
        // a key of each set in turn, displaced into the next
        for (int step = 0; step < SPILL_CHAIN; step++) begin
          stream[slice].push_back(make_id({3'd3, 16'(salt + step), 9'((first + step) % SETS)}, 2'(slice), shift));
        end
      end

      // one key of every slice in each beat, on rotating lanes
      for (int index = 0; index < stream[0].size(); index++) begin
        for (int lane = 0; lane < 4; lane++) begin
          endpoints.push_back(stream[(lane + index) % 4][index]);
        end
      end
      return listed_batch(name, shift, endpoints);
    endfunction

    // FAR PROBES
    // Eight home sets of slice 0, eight sets apart, each full with its next six sets, and the store full.
    // Two more keys of each home go seven sets on, so relabel probes seven sets for each of them. The
    // relabel stream is the keys found at home first, then the displaced keys in rounds.
    localparam int PROBE_HOMES = 8;
    localparam int PROBE_ROUNDS = 4;

    function automatic riu_batch probe_batch(string name, int first, int shift);
      logic [29:0] displaced [$];
      logic [29:0] endpoints [$];
      int home;
      int salt;
      salt = int'(test_random.below(30000));

      // sets past the homes first, so that the first lookups are in sets that never spill
      for (int offset = 1; offset < DISPLACEMENT; offset++) begin
        for (int index = 0; index < PROBE_HOMES; index++) begin
          home = (first + 8 * index) % SETS;
          for (int way = 0; way < WAYS; way++) begin
            endpoints.push_back(make_id({3'd6, 16'(salt + 2 * offset + way), 9'((home + offset) % SETS)}, 2'd0, shift));
          end
        end
      end
      for (int index = 0; index < PROBE_HOMES; index++) begin
        home = (first + 8 * index) % SETS;
        for (int way = 0; way < WAYS; way++) begin
          endpoints.push_back(make_id({3'd7, 16'(salt + way), 9'(home)}, 2'd0, shift));
        end
      end
      for (int slot = 0; slot < STORE_DEPTH; slot++) begin
        endpoints.push_back(make_id({3'd5, 16'(salt + slot), 9'(first)}, 2'd0, shift));
      end
      for (int index = 0; index < PROBE_HOMES; index++) begin
        home = (first + 8 * index) % SETS;
        for (int key = 0; key < WAYS; key++) begin
          displaced.push_back(make_id({3'd4, 16'(salt + key), 9'(home)}, 2'd0, shift));
        end
      end
      for (int round = 0; round < PROBE_ROUNDS; round++) begin
        foreach (displaced[index]) begin
          endpoints.push_back(displaced[index]);
        end
      end
      return listed_batch(name, shift, endpoints);
    endfunction

    // STORE BURSTS
    // A burst of one slice's keys gives its dedup a backlog, so it takes a key every cycle. Each key that
    // goes to the store is looked up again in the next two cycles, while its insert is still pending.
    function automatic riu_batch store_batch(string name, int shift, bit spaced);
      logic [29:0] burst [$];
      logic [29:0] endpoints [$];
      logic [29:0] store_key;
      int home;
      int salt;
      int pick;
      salt = int'(test_random.below(60000));
      for (int slice = 0; slice < 4; slice++) begin
        home = int'(test_random.below(SETS));
        burst.delete();

        // one set full, then every store slot, with a repeat or a store key between the lookups
        for (int index = 0; index < WAYS; index++) begin
          burst.push_back(make_id({3'd4, 16'(salt + index), 9'(home)}, 2'(slice), shift));
        end
        for (int slot = 0; slot < STORE_DEPTH; slot++) begin
          store_key = make_id({3'd5, 16'(salt + slot), 9'(home)}, 2'(slice), shift);
          burst.push_back(store_key);
          if (!spaced) begin
            burst.push_back(store_key);
          end else if (slot == 0) begin
            burst.push_back(burst[0]);
          end else begin
            burst.push_back(burst[burst.size() - 2]);
          end
          burst.push_back(store_key);
        end
        foreach (burst[index]) begin
          endpoints.push_back(burst[index]);
        end
      end

      // then every key again in a random order, mixed with other slices' traffic
      for (int index = 0; index < 400; index++) begin
        if (test_random.chance(70)) begin
          pick = int'(test_random.below(endpoints.size()));
          endpoints.push_back(endpoints[pick]);
        end else begin
          endpoints.push_back(30'(test_random.next32()));
        end
      end
      return listed_batch(name, shift, endpoints);
    endfunction

    // PROGRESS
    localparam int PHASE_SCATTER = 0;
    localparam int PHASE_RELABEL = 1;
    localparam int PHASE_UNIQUE = 2;

    task automatic wait_progress(int phase, int amount, int timeout_cycles = 20000);
      longint deadline;
      deadline = cycle + timeout_cycles;
      forever begin
        @(negedge clk);
        if (phase == PHASE_SCATTER && smp_taken >= amount) begin
          return;
        end
        if (phase == PHASE_RELABEL && edge_seen >= amount) begin
          return;
        end
        if (phase == PHASE_UNIQUE && uniq_seen >= amount) begin
          return;
        end
        if (cycle > deadline) begin
          fail($sformatf("no progress to %0d beats in phase %0d after %0d cycles", amount, phase, timeout_cycles));
          return;
        end
      end
    endtask

    function automatic int phase_amount(int phase);
      case (phase)
        PHASE_SCATTER: return 150;
        PHASE_RELABEL: return 120;
        default: return 12;
      endcase
    endfunction

    // ALARM HELPERS
    // The sensor output follows alarm_level at the next clk edge, so the level changes between edges
    int alarm_worst = 0;

    task automatic set_alarm(bit level);
      @(negedge clk);
      riu_sensor_stim::alarm_level = level;
    endtask

    // edges from the sensor output changing to throttle following it, or -1; the limit covers a hold
    // of HOLD 255
    task automatic throttle_delay(bit level, output int delay, input int limit = 260);
      set_alarm(level);
      @(posedge clk);
      delay = -1;
      for (int count = 0; count <= limit; count++) begin
        @(negedge clk);
        if (throttle === level) begin
          delay = count;
          break;
        end
      end
    endtask

    task automatic measure_alarm(string what, output int latency);
      throttle_delay(1'b1, latency);
      note($sformatf("%s: alarm to throttle %0d cycles", what, latency));
      if (latency != 3) begin
        fail($sformatf("%s: alarm to throttle %0d cycles, expected 3 (-1 is never)", what, latency));
      end
      alarm_worst = (latency < 0) ? 99 : ((latency > alarm_worst) ? latency : alarm_worst);
    endtask

    task automatic measure_fall(string what);
      int delay;
      throttle_delay(1'b0, delay);
      if (delay != 3) begin
        fail($sformatf("%s: throttle fell %0d cycles after the alarm, expected 3", what, delay));
      end
      alarm_worst = (delay < 0) ? 99 : ((delay > alarm_worst) ? delay : alarm_worst);
    endtask

    task automatic expect_throttle_low(int cycles, string what);
      for (int count = 0; count < cycles; count++) begin
        @(negedge clk);
        if (throttle !== 1'b0) begin
          fail($sformatf("%s: throttle high", what));
          return;
        end
      end
    endtask


    // REFERENCE MODEL CASES
    // The bench's model must agree with the reference model on every beat, then the design runs the case
    task automatic run_reference_case(string name, int timeout_cycles = 40000);
      riu_batch batch;
      string folder;
      logic [127:0] beat;
      int beats;
      int edge_beats;
      int uniq_beats;
      folder = {"tests/cases/bench/", name};
      for (int index = 0; index < 16; index++) begin
        case_summary[index] = 32'h0;
      end
      $readmemh({folder, "/batch.hex"}, case_summary);
      $readmemh({folder, "/smp.hex"}, case_smp);
      $readmemh({folder, "/edge.hex"}, case_edge);
      $readmemh({folder, "/uniq.hex"}, case_uniq);
      if (case_summary[0] == 32'h0) begin
        fail($sformatf("bench: reference case %s not read", folder));
        return;
      end
      beats = int'(case_summary[2]);
      edge_beats = int'(case_summary[3]);
      uniq_beats = int'(case_summary[4]);
      batch = new(name, int'(case_summary[0]), int'(case_summary[1]));
      for (int index = 0; index < beats; index++) begin
        beat = case_smp[index];
        batch.src[2 * index] = beat[29:0];
        batch.dst[2 * index] = beat[61:32];
        if (2 * index + 1 < batch.edge_count) begin
          batch.src[2 * index + 1] = beat[93:64];
          batch.dst[2 * index + 1] = beat[125:96];
        end
      end
      batch.predict();

      // two models written apart
      if (batch.edge_beats.size() != edge_beats || batch.uniq_beats.size() != uniq_beats) begin
        fail($sformatf("bench: %s: the models disagree on beat counts (%0d/%0d against %0d/%0d)", name,
                       batch.edge_beats.size(), batch.uniq_beats.size(), edge_beats, uniq_beats));
        return;
      end
      for (int index = 0; index < edge_beats; index++) begin
        if (batch.edge_beats[index] !== case_edge[index]) begin
          fail($sformatf("bench: %s: the models disagree on edge beat %0d", name, index));
        end
      end
      for (int index = 0; index < uniq_beats; index++) begin
        if (batch.uniq_beats[index] !== case_uniq[index]) begin
          fail($sformatf("bench: %s: the models disagree on unique beat %0d", name, index));
        end
      end
      if (batch.expected_status_end() !== case_summary[5]) begin
        fail($sformatf("bench: %s: the models disagree on STATUS (%h against %h)", name, batch.expected_status_end(),
                       case_summary[5]));
      end
      for (int slice = 0; slice < 4; slice++) begin
        if (32'(batch.unique_count[slice]) !== case_summary[6 + slice] || 32'(batch.base[slice]) !== case_summary[10 + slice]) begin
          fail($sformatf("bench: %s: the models disagree on slice %0d's count or base", name, slice));
        end
      end

      // the design runs the reference model's beats, noise bits included, against its expected beats
      batch.smp_beats.delete();
      batch.edge_beats.delete();
      batch.uniq_beats.delete();
      for (int index = 0; index < beats; index++) begin
        batch.smp_beats.push_back(case_smp[index]);
      end
      for (int index = 0; index < edge_beats; index++) begin
        batch.edge_beats.push_back(case_edge[index]);
      end
      for (int index = 0; index < uniq_beats; index++) begin
        batch.uniq_beats.push_back(case_uniq[index]);
      end
      configure(batch);
      start(batch);
      note({batch.summary(), " (reference model case)"});
      wait_drained(batch, timeout_cycles);
      check_end(batch);
    endtask

    // CYCLE MODEL CASES
    // The cycle model's BATCH_CYCLES of a reference case, and its count with a 2-cycle relabel stall
    // for each pair of lookups that holds a key found in a spilled set
    task automatic read_case_cycles(string name);
      case_cycles[0] = 32'h0;
      case_cycles[1] = 32'h0;
      $readmemh({"tests/cases/bench/", name, "/cycles.hex"}, case_cycles);
      if (case_cycles[0] == 32'h0) begin
        fail($sformatf("bench: cycle counts of reference case %s not read", name));
      end
    endtask

    // Nominal batches of 4,096 edges and 1,024 unique IDs, seeds 84 and 91 with displaced keys, then
    // a batch whose keys all go to one slice and fill its ID buffer; or the one case that +case=NAME gives
    task automatic test_cycles();
      int seeds [12] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 84, 91};
      string names [$];
      string name;
      power_on();
      write_settings(32'h0, 32'h0, 32'h1);
      traffic(0, 1'b1, 100, 100, 0);
      hold_at_start = 1'b0;
      if ($value$plusargs("case=%s", name)) begin
        names.push_back(name);
      end else begin
        foreach (seeds[index]) begin
          names.push_back($sformatf("nominal_%0d", seeds[index]));
        end
        names.push_back("one_slice_full");
      end
      foreach (names[index]) begin
        name = names[index];
        run_reference_case(name, 100000);
        read_case_cycles(name);
        $display("CYCLES %s %0d model %0d", name, last_batch_cycles, case_cycles[0]);
        if (last_batch_cycles !== case_cycles[0]) begin
          fail($sformatf("%s: BATCH_CYCLES %0d, the cycle model gives %0d", name, last_batch_cycles, case_cycles[0]));
        end
      end
    endtask

    // FOUND KEYS IN SPILLED SETS
    // One slice's lanes run full on keys found at home in spilled sets, with a few on the slow path.
    // A found key must cost no stall, so BATCH_CYCLES must be the cycle model's count, not the one
    // with the found-key stall.
    task automatic test_spill_found();
      power_on();
      write_settings(32'h0, 32'h0, 32'h1);
      traffic(0, 1'b1, 100, 100, 0);
      hold_at_start = 1'b0;
      run_reference_case("spill_found", 40000);
      read_case_cycles("spill_found");
      note($sformatf("spill_found: BATCH_CYCLES %0d; cycle model %0d, and %0d with the found-key stall",
                     last_batch_cycles, case_cycles[0], case_cycles[1]));
      if (case_cycles[0] == case_cycles[1]) begin
        fail("bench: the spill_found case takes as long with the found-key stall as without it");
      end
      if (last_batch_cycles == case_cycles[1]) begin
        fail($sformatf("spill_found: BATCH_CYCLES %0d, the count with a stall for every found key in a spilled set",
                       last_batch_cycles));
      end else if (last_batch_cycles != case_cycles[0]) begin
        fail($sformatf("spill_found: BATCH_CYCLES %0d, the cycle model gives %0d", last_batch_cycles, case_cycles[0]));
      end

      // Slice 0 past 1,024 keys, with no set spilled: every set holds two keys and has a third that the
      // full list leaves out. Each such key misses its home set while the store has room, so relabel
      // answers 16'hFFFF at once and probes no neighbour set. A spill flag raised in any set without a
      // displaced key would add a probe of up to seven sets to that set's lookup.
      run_reference_case("miss_unspilled", 40000);
      read_case_cycles("miss_unspilled");
      note($sformatf("miss_unspilled: BATCH_CYCLES %0d; cycle model %0d", last_batch_cycles, case_cycles[0]));
      if (last_batch_cycles != case_cycles[0]) begin
        fail($sformatf("miss_unspilled: BATCH_CYCLES %0d, the cycle model gives %0d", last_batch_cycles,
                       case_cycles[0]));
      end
    endtask

    // WORKLOAD
    task automatic test_workload();
      riu_batch batch;
      int latency;
      real rate;
      power_on();
      traffic(0, 1'b1, 100, 100, 0);
      write_settings({18'h0, 6'h15, 7'h0, 1'b1}, 32'h0, 32'h7);
      batch = uniform_batch("workload", 4096, 6, 1024);
      launch(batch);
      note(batch.summary());

      // one alarm in the middle of scatter
      wait_progress(PHASE_SCATTER, 700);
      measure_alarm("workload", latency);
      wait_clk(20);
      measure_fall("workload");
      wait_drained(batch, 20000);
      check_end(batch);

      rate = real'(2 * batch.edge_count) / real'(smp_last_cycle - smp_first_cycle + 1);
      note($sformatf("batch_cycles is BATCH_CYCLES after DONE; the bench saw %0d edges from the START write to the last unique beat",
                     last_uniq_cycle - start_cycle));
      note($sformatf("scatter_ids_per_cycle: %0d IDs over the sampler transfers at cycles %0d to %0d",
                     2 * batch.edge_count, smp_first_cycle, smp_last_cycle));
      $display("FIGURE batch_cycles %0d", last_batch_cycles);
      $display("FIGURE scatter_ids_per_cycle %0.3f", rate);
      $display("FIGURE alarm_cycles %0d", alarm_worst);
      if (last_batch_cycles > 5400) begin
        fail($sformatf("BATCH_CYCLES %0d above the 5,400-cycle limit", last_batch_cycles));
      end
      if (rate < 3.5) begin
        fail($sformatf("scatter rate %0.3f below 3.5 IDs a cycle", rate));
      end
    endtask

    // BACKPRESSURE
    task automatic test_backpressure();
      riu_batch batch;
      power_on();
      write_settings(32'h0, 32'h0, 32'h1);
      traffic(35, 1'b1, 55, 45, 4);
      run_batch(random_batch("stalls_a", 1537, int'(test_random.below(29)), 700), 60000);
      traffic(75, 1'b0, 20, 90, 2);
      run_batch(random_batch("stalls_b", 600, int'(test_random.below(29)), 350), 60000);
      traffic(5, 1'b1, 97, 4, 0);
      run_batch(random_batch("stalls_c", 410, int'(test_random.below(29)), 700), 60000);
      traffic(60, 1'b1, 10, 10, 6);
      run_batch(random_batch("stalls_d", 256, int'(test_random.below(29)), 300), 60000);
    endtask

    // SMALL AND ODD BATCHES
    task automatic test_small_odd();
      riu_batch batch;
      int counts [4] = '{1, 2, 3, 7};
      power_on();
      write_settings(32'h0, 32'h0, 32'h5);
      traffic(10, 1'b1, 80, 80, 0);

      // the interface specification's example
      batch = new("example", 1, 0);
      batch.src[0] = 30'h5;
      batch.dst[0] = 30'hA;
      batch.make_beats(test_random);
      batch.predict();
      if (batch.edge_beats.size() != 1 || batch.edge_beats[0] !== 64'hFFFF_FFFF_0001_0000 ||
          batch.uniq_beats.size() != 2 || batch.uniq_beats[0] !== 128'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_0000_0005 ||
          batch.uniq_beats[1] !== 128'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_0000_000A) begin
        fail("bench: the reference model disagrees with the specification's example");
      end
      run_batch(batch, 4000);

      foreach (counts[index]) begin
        run_batch(random_batch($sformatf("count_%0d_shift_0", counts[index]), counts[index], 0,
                               counts[index] + 1), 4000);
        run_batch(random_batch($sformatf("count_%0d_shift_28", counts[index]), counts[index], 28,
                               2 * counts[index]), 4000);
      end
      traffic(3, 1'b1, 95, 95, 0);
      run_batch(random_batch("count_4095_shift_28", 4095, 28, 1000), 20000);
      run_batch(random_batch("count_4093_shift_0", 4093, 0, 1500), 20000);
      run_reference_case("uniform_odd");
    endtask

    // BACK TO BACK BATCHES
    task automatic test_back_to_back();
      riu_batch first;
      riu_batch second;
      riu_batch third;
      riu_batch fourth;
      logic [29:0] pool [$];
      logic [29:0] mixed [$];
      logic [29:0] id;
      logic [27:0] key;
      logic [31:0] status;
      power_on();
      write_settings(32'h0, 32'h0, 32'h0);
      traffic(0, 1'b1, 100, 100, 0);

      // a full first batch
      first = new("first", 2000, 3);
      uniform_pool(pool, 1000, 3, test_random);
      fill_from_pool(first, pool, test_random);
      first.make_beats(test_random);
      run_batch(first, 20000);

      // old IDs in a new order, and new IDs in the sets that the first batch filled
      for (int index = 0; index < 150; index++) begin
        mixed.push_back(pool[index]);
        key = key_of(pool[index + 300], 3);
        key[27:9] = key[27:9] ^ 19'(test_random.range(1, 19'h7FFFF));
        id = make_id(key, slice_of(pool[index + 300], 3), 3);
        mixed.push_back(id);
      end
      second = new("second", 251, 3);
      fill_from_pool(second, mixed, test_random);
      second.make_beats(test_random);
      launch(second);
      note(second.summary());
      wait_drained(second, 20000);
      wait_status_done(status);

      // the first batch's IDs again, reshuffled, at once
      third = new("third", 1999, 3);
      fill_from_pool(third, pool, test_random);
      third.make_beats(test_random);
      launch(third);
      note(third.summary());
      wait_drained(third, 20000);
      check_end(third);

      // the same IDs with other slice bits
      fourth = new("fourth", 777, 17);
      fill_from_pool(fourth, pool, test_random);
      fourth.make_beats(test_random);
      run_batch(fourth, 20000);
    endtask

    // SKEW
    task automatic test_skew();
      riu_batch batch;
      logic [29:0] pool [$];
      logic [29:0] group [$];
      logic [29:0] endpoints [$];
      logic [27:0] key;
      int home;
      int pick;
      power_on();
      write_settings(32'h0, 32'h0, 32'h0);
      traffic(0, 1'b1, 90, 90, 0);

      // every ID in slice 2, and fourteen keys in one set
      home = int'(test_random.below(SETS));
      while (pool.size() < 500) begin
        key = 28'(test_random.next32());
        pool.push_back(make_id(key, 2'd2, 5));
      end
      for (int index = 0; index < 14; index++) begin
        key = {19'(index * 7919 + 1), 9'(home)};
        group.push_back(make_id(key, 2'd2, 5));
      end
      for (int index = 0; index < 300; index++) begin
        pick = int'(test_random.below(pool.size()));
        endpoints.push_back(pool[pick]);
      end
      for (int index = 0; index < 14; index++) begin
        endpoints.push_back(group[index]);
        endpoints.push_back(group[index]);
        endpoints.push_back(group[index / 2]);
        endpoints.push_back(group[(index * 5) % 14]);
      end
      for (int index = 0; index < 1600; index++) begin
        if (test_random.chance(30)) begin
          pick = int'(test_random.below(14));
          endpoints.push_back(group[pick]);
        end else begin
          pick = int'(test_random.below(pool.size()));
          endpoints.push_back(pool[pick]);
        end
      end
      batch = listed_batch("one_slice", 5, endpoints);
      run_batch(batch, 40000);

      // eighteen keys in one set of slice 3: both ways and the whole overflow store
      group.delete();
      endpoints.delete();
      home = int'(test_random.below(SETS));
      for (int index = 0; index < 18; index++) begin
        key = {19'(index * 104729 + 3), 9'(home)};
        group.push_back(make_id(key, 2'd3, 28));
      end
      for (int index = 0; index < 600; index++) begin
        pick = (index < 36) ? index / 2 : int'(test_random.below(18));
        endpoints.push_back(group[pick]);
      end
      batch = listed_batch("one_set", 28, endpoints);
      if (batch.store_used[3] != STORE_DEPTH || batch.displaced[3] != 0 || batch.err_table) begin
        fail("bench: the one-set batch does not fill the store exactly");
      end
      run_batch(batch, 20000);

      // consecutive sets of slice 0, so lanes meet every bank in turn
      endpoints.delete();
      for (int index = 0; index < 1000; index++) begin
        endpoints.push_back(make_id(28'(index % 700), 2'd0, 0));
      end
      batch = listed_batch("banks", 0, endpoints);
      run_batch(batch, 20000);

      // every store slot of every slice looked up while its insert is pending
      for (int spaced = 0; spaced < 2; spaced++) begin
        batch = store_batch(spaced ? "store_spaced" : "store_repeated", int'(test_random.below(29)), 1'(spaced));
        for (int slice = 0; slice < 4; slice++) begin
          if (batch.store_used[slice] != STORE_DEPTH) begin
            fail($sformatf("bench: the store batch fills %0d store slots of slice %0d", batch.store_used[slice], slice));
          end
        end
        run_batch(batch, 20000);
      end

      // the reference model's one-slice case
      run_reference_case("one_slice");
    endtask

    // CAPACITY ERRORS
    task automatic test_overflow();
      riu_batch batch;
      logic [29:0] endpoints [$];
      logic [29:0] group [$];
      logic [29:0] neighbours [$];
      int pick;
      power_on();
      write_settings(32'h0, 32'h0, 32'h4);
      traffic(10, 1'b1, 85, 85, 0);
      hold_at_start = 1'b1;

      // displacement: set 510 past both ways and the store, neighbours partly full, probing across set 511
      neighbours.push_back(make_id({19'h00011, 9'd511}, 2'd1, 28));
      neighbours.push_back(make_id({19'h00012, 9'd511}, 2'd1, 28));
      neighbours.push_back(make_id({19'h00013, 9'd0}, 2'd1, 28));
      for (int index = 0; index < 27; index++) begin
        group.push_back(make_id({19'(index * 3001 + 5), 9'd510}, 2'd1, 28));
      end
      foreach (neighbours[index]) begin
        endpoints.push_back(neighbours[index]);
      end
      foreach (group[index]) begin
        endpoints.push_back(group[index]);
      end

      // keys of the sets that now hold displaced entries, one with a displaced key's tag
      for (int index = 0; index < 6; index++) begin
        endpoints.push_back(make_id({19'(index + 40), 9'(index % 3)}, 2'd1, 28));
      end
      endpoints.push_back(make_id({19'(5), 9'd2}, 2'd1, 28));
      for (int index = 0; index < 400; index++) begin
        if (test_random.chance(50)) begin
          pick = int'(test_random.below(group.size()));
          endpoints.push_back(group[pick]);
        end else begin
          pick = int'(test_random.below(37));
          endpoints.push_back(endpoints[pick]);
        end
      end
      batch = listed_batch("displaced", 28, endpoints);
      if (batch.err_table || batch.err_list || batch.displaced[1] == 0) begin
        fail("bench: the displacement batch does not displace without error");
      end
      run_batch(batch, 20000);

      // past displacement: sets 101 to 107 full, set 100 past ways, store and the next 7 sets
      group.delete();
      endpoints.delete();
      for (int set = 101; set <= 107; set++) begin
        endpoints.push_back(make_id({19'(set), 9'(set)}, 2'd2, 3));
        endpoints.push_back(make_id({19'(set + 1000), 9'(set)}, 2'd2, 3));
      end
      for (int index = 0; index < 22; index++) begin
        group.push_back(make_id({19'(index * 17 + 70000), 9'd100}, 2'd2, 3));
        endpoints.push_back(group[index]);
      end
      for (int index = 0; index < 300; index++) begin
        pick = int'(test_random.below(group.size()));
        endpoints.push_back(group[pick]);
        endpoints.push_back(30'(test_random.next32()));
      end
      batch = listed_batch("table_full", 3, endpoints);
      if (!batch.err_table || batch.err_list || batch.table_drops == 0) begin
        fail("bench: the table batch does not end with ERR_TABLE alone");
      end
      run_batch(batch, 20000);

      // more than 1,024 unique keys in slice 0
      endpoints.delete();
      for (int index = 0; index < 1100; index++) begin
        endpoints.push_back(make_id(28'(index), 2'd0, 28));
      end
      for (int index = 0; index < 300; index++) begin
        endpoints.push_back(make_id(28'(test_random.below(1100)), 2'd0, 28));
        endpoints.push_back(30'(test_random.next32()));
      end
      batch = listed_batch("list_full", 28, endpoints);
      if (batch.err_table || !batch.err_list || batch.unique_count[0] != LIST_DEPTH) begin
        fail("bench: the list batch does not end with ERR_LIST alone");
      end
      run_batch(batch, 20000);

      // both conditions for one key: 1,024 listed with the store full, then keys of a full set
      endpoints.delete();
      for (int set = 0; set < 504; set++) begin
        endpoints.push_back(make_id({19'd1, 9'(set)}, 2'd3, 0));
        endpoints.push_back(make_id({19'd2, 9'(set)}, 2'd3, 0));
      end
      for (int index = 0; index < 16; index++) begin
        endpoints.push_back(make_id({19'(100 + index), 9'd0}, 2'd3, 0));
      end
      for (int index = 0; index < 40; index++) begin
        endpoints.push_back(make_id({19'(index + 9000), 9'd100}, 2'd3, 0));
      end
      batch = listed_batch("list_before_table", 0, endpoints);
      if (batch.err_table || !batch.err_list || batch.store_used[3] != STORE_DEPTH) begin
        fail("bench: the list-before-table batch does not end with ERR_LIST alone");
      end
      run_batch(batch, 20000);

      // every set of every slice spills, in two batches whose chains start half the table apart
      for (int half = 0; half < 2; half++) begin
        batch = spill_batch($sformatf("spill_from_%0d", 256 * half), 256 * half, int'(test_random.below(29)));
        for (int slice = 0; slice < 4; slice++) begin
          if (batch.displaced[slice] != SPILL_CHAIN || batch.store_used[slice] != STORE_DEPTH) begin
            fail($sformatf("bench: the spill batch displaces %0d keys in slice %0d", batch.displaced[slice], slice));
          end
        end
        if (batch.err_table || batch.err_list) begin
          fail("bench: the spill batch ends with a capacity error");
        end
        run_batch(batch, 30000);
      end

      // reference model cases past the store and past the list
      run_reference_case("one_set");
      run_reference_case("full_list");

      // errors clear with the next accepted start
      run_batch(random_batch("clean", 99, 12, 150), 20000);
    endtask

    // REGISTERS
    task automatic access_error(bit write, logic [11:0] address, logic [2:0] size, string what);
      logic [31:0] data;
      int response;
      ahb_access(write, address, 32'hFFFF_FFFF, size, data, response);
      if (response != RESP_ERROR) begin
        fail($sformatf("%s: %s of %h size %0d answered %0d, expected ERROR", what, write ? "write" : "read",
                       address, size, response));
      end
    endtask

    // a refused start changes nothing else and raises no interrupt
    task automatic check_refused(int edge_count, int shift, string what, logic [31:0] status_before);
      logic [31:0] status;
      logic [31:0] pending;
      reg_write(ADDR_EDGE_COUNT, 32'(edge_count));
      reg_write(ADDR_SLICE_SHIFT, 32'(shift));
      shadow_edge_count = 32'(edge_count) & 32'h1FFF;
      shadow_slice_shift = 32'(shift) & 32'h1F;
      reg_write(ADDR_CTRL, 32'h1);
      wait_clk(40);
      reg_read(ADDR_STATUS, status);
      if (status !== (status_before | (32'h1 << STATUS_START_REFUSED))) begin
        fail($sformatf("%s: STATUS %h, expected %h", what, status, status_before | (32'h1 << STATUS_START_REFUSED)));
      end
      reg_read(ADDR_IRQ_STATUS, pending);
      if (pending !== 32'h0) begin
        fail($sformatf("%s: IRQ_STATUS %h after a refused start", what, pending));
      end
    endtask

    task automatic test_registers();
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] earlier;
      logic [31:0] unused;
      int response;
      logic [11:0] unmapped [6] = '{12'h038, 12'h03C, 12'h040, 12'h400, 12'h7FC, 12'hFFC};
      riu_batch batch;
      power_on();
      traffic(0, 1'b1, 100, 100, 0);
      riu_sensor_stim::code_value = 8'hA5;
      wait_clk(20);

      // reset values
      reg_check(ADDR_CTRL, 32'h0, "reset CTRL");
      reg_check(ADDR_STATUS, 32'h0, "reset STATUS");
      reg_check(ADDR_EDGE_COUNT, 32'h0, "reset EDGE_COUNT");
      reg_check(ADDR_SLICE_SHIFT, 32'h0, "reset SLICE_SHIFT");
      for (int slice = 0; slice < 4; slice++) begin
        reg_check(ADDR_UNIQUE_COUNT0 + 12'(4 * slice), 32'h0, "reset UNIQUE_COUNT");
      end
      reg_check(ADDR_BATCH_CYCLES, 32'h0, "reset BATCH_CYCLES");
      reg_check(ADDR_SENSOR_CTRL, 32'h0, "reset SENSOR_CTRL");
      reg_check(ADDR_SENSOR_CODE, 32'hA5, "SENSOR_CODE with trim 0");
      reg_check(ADDR_THROTTLE_MASK, 32'h0, "reset THROTTLE_MASK");
      reg_check(ADDR_IRQ_ENABLE, 32'h0, "reset IRQ_ENABLE");
      reg_check(ADDR_IRQ_STATUS, 32'h0, "reset IRQ_STATUS");
      if (irq !== 1'b0 || throttle !== 1'b0) begin
        fail("irq or throttle high after reset");
      end

      // field widths and random values
      reg_write(ADDR_EDGE_COUNT, 32'hFFFF_FFFF);
      reg_check(ADDR_EDGE_COUNT, 32'h1FFF, "EDGE_COUNT width");
      reg_write(ADDR_SLICE_SHIFT, 32'hFFFF_FFFF);
      reg_check(ADDR_SLICE_SHIFT, 32'h1F, "SLICE_SHIFT width");
      reg_write(ADDR_SENSOR_CTRL, 32'hFFFF_FFFF);
      reg_check(ADDR_SENSOR_CTRL, 32'h3F01, "SENSOR_CTRL fields");
      reg_write(ADDR_THROTTLE_MASK, 32'hFFFF_FFFF);
      reg_check(ADDR_THROTTLE_MASK, THROTTLE_MASK_FIELDS, "THROTTLE_MASK width");
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_check(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE width");
      for (int round = 0; round < 4; round++) begin
        value = test_random.next32();
        reg_write(ADDR_EDGE_COUNT, value);
        reg_write(ADDR_SLICE_SHIFT, ~value);
        reg_write(ADDR_SENSOR_CTRL, value ^ 32'h5A5A_5A5A);
        reg_write(ADDR_THROTTLE_MASK, ~value);
        reg_write(ADDR_IRQ_ENABLE, value >> 3);
        reg_check(ADDR_EDGE_COUNT, value & 32'h1FFF, "EDGE_COUNT random");
        reg_check(ADDR_SLICE_SHIFT, ~value & 32'h1F, "SLICE_SHIFT random");
        reg_check(ADDR_SENSOR_CTRL, (value ^ 32'h5A5A_5A5A) & 32'h3F01, "SENSOR_CTRL random");
        reg_check(ADDR_THROTTLE_MASK, ~value & THROTTLE_MASK_FIELDS, "THROTTLE_MASK random");
        reg_check(ADDR_IRQ_ENABLE, (value >> 3) & 32'h7, "IRQ_ENABLE random");
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      reg_write(ADDR_THROTTLE_MASK, 32'h0);

      // two SENSOR_CTRL writes back to back: the register holds the second at once
      reg_write(ADDR_SENSOR_CTRL, 32'h0000_1101);
      reg_write(ADDR_SENSOR_CTRL, 32'h0000_2200, 1'b1);
      reg_check(ADDR_SENSOR_CTRL, 32'h0000_2200, "SENSOR_CTRL after two writes");

      // sensor code through trim
      for (int round = 0; round < 3; round++) begin
        value = test_random.next32();
        riu_sensor_stim::code_value = value[7:0];
        reg_write(ADDR_SENSOR_CTRL, {18'h0, value[13:8], 8'h0});
        wait_clk(40);
        reg_check(ADDR_SENSOR_CODE, 32'(value[7:0] ^ {2'b00, value[13:8]}), "SENSOR_CODE");
      end
      reg_write(ADDR_SENSOR_CTRL, 32'h0);

      // read-only registers ignore writes
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      for (int slice = 0; slice < 4; slice++) begin
        reg_write(ADDR_UNIQUE_COUNT0 + 12'(4 * slice), 32'hFFFF_FFFF);
      end
      reg_write(ADDR_BATCH_CYCLES, 32'hFFFF_FFFF);
      reg_write(ADDR_SENSOR_CODE, 32'hFFFF_FFFF);
      reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
      wait_clk(40);
      reg_check(ADDR_STATUS, 32'h0, "STATUS after writes");
      for (int slice = 0; slice < 4; slice++) begin
        reg_check(ADDR_UNIQUE_COUNT0 + 12'(4 * slice), 32'h0, "UNIQUE_COUNT after writes");
      end
      reg_check(ADDR_BATCH_CYCLES, 32'h0, "BATCH_CYCLES after writes");
      reg_check(ADDR_CTRL, 32'h0, "CTRL after a write without START");
      reg_check(ADDR_SENSOR_CODE, {24'h0, riu_sensor_stim::code_value}, "SENSOR_CODE after a write");

      // unmapped and non-word accesses
      reg_write(ADDR_EDGE_COUNT, 32'h0000_0123);
      reg_write(ADDR_SLICE_SHIFT, 32'h0000_0007);
      foreach (unmapped[index]) begin
        access_error(1'b0, unmapped[index], 3'd2, "unmapped");
        access_error(1'b1, unmapped[index], 3'd2, "unmapped");
      end
      access_error(1'b0, ADDR_EDGE_COUNT, 3'd0, "byte");
      access_error(1'b1, ADDR_EDGE_COUNT, 3'd0, "byte");
      access_error(1'b1, ADDR_SLICE_SHIFT, 3'd1, "halfword");
      access_error(1'b0, ADDR_STATUS, 3'd1, "halfword");
      access_error(1'b1, ADDR_EDGE_COUNT, 3'd3, "doubleword");
      access_error(1'b1, ADDR_EDGE_COUNT + 12'd1, 3'd2, "misaligned");
      access_error(1'b1, ADDR_SLICE_SHIFT + 12'd2, 3'd2, "misaligned");
      access_error(1'b0, ADDR_IRQ_STATUS + 12'd3, 3'd2, "misaligned");
      access_error(1'b1, ADDR_CTRL + 12'd2, 3'd2, "misaligned START");
      access_error(1'b1, ADDR_CTRL, 3'd0, "byte START");
      access_error(1'b1, ADDR_IRQ_ENABLE, 3'd1, "halfword");
      access_error(1'b1, 12'h03A, 3'd0, "unmapped byte");
      reg_check(ADDR_EDGE_COUNT, 32'h0000_0123, "EDGE_COUNT after refused accesses");
      reg_check(ADDR_SLICE_SHIFT, 32'h0000_0007, "SLICE_SHIFT after refused accesses");
      reg_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after refused accesses");
      wait_clk(40);
      reg_check(ADDR_STATUS, 32'h0, "STATUS after refused START accesses");

      // idle, busy and unselected transfers do nothing
      bus_request(OP_IDLE_WRITES, 1'b1, ADDR_EDGE_COUNT, 32'h0, 3'd2, 1'b0, unused, response);
      reg_check(ADDR_EDGE_COUNT, 32'h0000_0123, "EDGE_COUNT after idle, busy and unselected writes");

      // a read in the data phase of a write to the same register
      bus_request(OP_READ_BEHIND_WRITE, 1'b1, ADDR_SLICE_SHIFT, 32'h15, 3'd2, 1'b0, data, response);
      if (data !== 32'h0000_0015 || response != RESP_OKAY) begin
        fail($sformatf("read right behind a write of SLICE_SHIFT gave %h (response %0d), expected 15", data, response));
      end

      // a transfer in the second ERROR cycle is handled normally, and ignored if turned into IDLE there
      bus_request(OP_SECOND_ERROR_CYCLE, 1'b1, ADDR_IRQ_ENABLE, 32'h6, 3'd2, 1'b0, unused, response);
      if (response != RESP_OKAY) begin
        fail("write in the second ERROR cycle answered ERROR");
      end
      reg_check(ADDR_IRQ_ENABLE, 32'h6, "IRQ_ENABLE written in the second ERROR cycle");
      bus_request(OP_SECOND_ERROR_CYCLE, 1'b0, ADDR_IRQ_ENABLE, 32'h1, 3'd2, 1'b0, unused, response);
      reg_check(ADDR_IRQ_ENABLE, 32'h6, "IRQ_ENABLE after a write turned into IDLE in the second ERROR cycle");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);

      // DONE interrupt, enable and W1C
      batch = random_batch("irq_done", 40, 9, 50);
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      irq_enable_shadow = 1;
      launch(batch);
      wait_drained(batch, 10000);
      wait_status_done(status);
      wait_hclk(16);
      if (irq !== 1'b1) begin
        fail("irq low with IRQ_STATUS.DONE and IRQ_ENABLE.DONE");
      end
      reg_write(ADDR_IRQ_STATUS, 32'h0);
      reg_check(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      if (irq !== 1'b0) begin
        fail("irq high right after IRQ_ENABLE 0");
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h6);
      if (irq !== 1'b0) begin
        fail("irq high with DONE pending but not enabled");
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      if (irq !== 1'b1) begin
        fail("irq low right after enabling a pending DONE");
      end
      reg_write(ADDR_IRQ_STATUS, 32'h6);
      if (irq !== 1'b1) begin
        fail("irq low after W1C of other bits");
      end
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      if (irq !== 1'b0) begin
        fail("irq high right after W1C of DONE");
      end
      reg_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
      check_counts(batch, "after the interrupt");

      // START while busy is refused, batch registers written in a batch leave it alone
      traffic(0, 1'b1, 30, 30, 0);
      batch = random_batch("busy", 800, 14, 400);
      configure(batch);
      @(negedge clk);
      arm(batch);
      start_cycle = cycle;
      reg_write(ADDR_CTRL, 32'h1);
      reg_write(ADDR_EDGE_COUNT, 32'd5, 1'b1);
      reg_write(ADDR_SLICE_SHIFT, 32'd1, 1'b1);
      shadow_edge_count = 32'd5;
      shadow_slice_shift = 32'd1;
      check_started(batch, cycle);
      reg_check(ADDR_EDGE_COUNT, 32'd5, "EDGE_COUNT written while a START is in transfer");
      wait_progress(PHASE_RELABEL, 20);
      check_counts(batch, "in relabel");
      reg_read(ADDR_BATCH_CYCLES, earlier);
      reg_write(ADDR_CTRL, 32'h1);
      wait_clk(40);
      reg_read(ADDR_STATUS, status);
      if (status !== 32'h11) begin
        fail($sformatf("STATUS %h after START while busy, expected BUSY and START_REFUSED", status));
      end
      reg_read(ADDR_BATCH_CYCLES, data);
      if (earlier == 32'h0 || data <= earlier) begin
        fail($sformatf("BATCH_CYCLES %0d then %0d while busy, expected a running count", earlier, data));
      end
      reg_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a refused start");
      wait_drained(batch, 20000);
      check_end(batch, 1'b1);

      // a second START written while the first is in transfer waits and is refused
      traffic(0, 1'b1, 100, 100, 0);
      batch = random_batch("double_start", 300, 22, 200);
      batch.predict();
      configure(batch);
      @(negedge clk);
      arm(batch);
      start_cycle = cycle;
      reg_write(ADDR_CTRL, 32'h1);
      reg_write(ADDR_CTRL, 32'h1, 1'b1);
      wait_clk(40);
      reg_read(ADDR_STATUS, status);
      if (status !== 32'h11 && !(batch_drained() && status === 32'h12)) begin
        fail($sformatf("STATUS %h after two STARTs, expected BUSY and START_REFUSED", status));
      end
      wait_drained(batch, 20000);
      check_end(batch, 1'b1);

      // out-of-range starts are refused and take no beat
      check_refused(0, 3, "EDGE_COUNT 0", 32'h2);
      check_refused(4097, 3, "EDGE_COUNT 4097", 32'h2);
      check_refused(8191, 28, "EDGE_COUNT 8191", 32'h2);
      check_refused(10, 29, "SLICE_SHIFT 29", 32'h2);
      check_refused(4096, 31, "SLICE_SHIFT 31", 32'h2);
      check_counts(batch, "after refused starts");

      // the next accepted start clears START_REFUSED and DONE
      batch = random_batch("after_refused", 4096, 28, 64);
      launch(batch);
      wait_progress(PHASE_SCATTER, 10);
      reg_read(ADDR_STATUS, status);
      if (status !== 32'h1) begin
        fail($sformatf("STATUS %h during an accepted batch after refusals, expected BUSY alone", status));
      end
      wait_drained(batch, 20000);
      check_end(batch);
    endtask

    // ALARM AND THROTTLE
    task automatic test_alarm();
      logic [31:0] data;
      int latency;
      int rise;
      riu_batch batch;
      power_on();
      traffic(0, 1'b1, 100, 100, 0);

      // a disabled sensor raises nothing
      set_alarm(1'b1);
      expect_throttle_low(30, "sensor disabled");
      set_alarm(1'b0);
      wait_clk(8);
      reg_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after an alarm of a disabled sensor");

      // rise, fall and interrupt
      write_settings({18'h0, 6'h2A, 7'h0, 1'b1}, 32'h0, 32'h2);
      measure_alarm("enabled", latency);
      wait_clk(10);
      measure_fall("enabled");
      wait_hclk(17);
      reg_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after an alarm");
      if (irq !== 1'b1) begin
        fail("irq low with IRQ_STATUS.ALARM enabled");
      end
      reg_write(ADDR_IRQ_STATUS, 32'h2);
      if (irq !== 1'b0) begin
        fail("irq high right after W1C of ALARM");
      end
      reg_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C of ALARM");

      // an alarm of one cycle raises throttle for one cycle and the interrupt
      set_alarm(1'b1);
      set_alarm(1'b0);
      rise = -1;
      for (int count = 0; count < 8; count++) begin
        @(negedge clk);
        if (throttle === 1'b1) begin
          rise = count;
          @(negedge clk);
          if (throttle !== 1'b0) begin
            fail("throttle longer than a one-cycle alarm");
          end
          break;
        end
      end
      if (rise != 2) begin
        fail($sformatf("a one-cycle alarm raised throttle after %0d negative edges, expected 2", rise));
      end
      wait_hclk(17);
      reg_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a one-cycle alarm");
      reg_write(ADDR_IRQ_STATUS, 32'h2);

      // masked: no throttle, but the interrupt
      write_settings({18'h0, 6'h2A, 7'h0, 1'b1}, 32'h1, 32'h2);
      set_alarm(1'b1);
      expect_throttle_low(30, "masked alarm");
      reg_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a masked alarm");

      // MASK cleared and set while the alarm is high
      reg_write(ADDR_THROTTLE_MASK, 32'h0);
      rise = -1;
      for (int count = 0; count < 40; count++) begin
        @(negedge clk);
        if (throttle === 1'b1) begin
          rise = count;
          break;
        end
      end
      if (rise < 0) begin
        fail("throttle did not follow MASK cleared under a high alarm within 40 cycles");
      end
      reg_write(ADDR_THROTTLE_MASK, 32'h1);
      rise = -1;
      for (int count = 0; count < 40; count++) begin
        @(negedge clk);
        if (throttle === 1'b0) begin
          rise = count;
          break;
        end
      end
      if (rise < 0) begin
        fail("throttle did not follow MASK set under a high alarm within 40 cycles");
      end
      set_alarm(1'b0);
      wait_clk(8);
      reg_write(ADDR_IRQ_STATUS, 32'h7);
      write_settings({18'h0, 6'h2A, 7'h0, 1'b1}, 32'h0, 32'h2);
      measure_alarm("unmasked again", latency);
      wait_clk(5);
      measure_fall("unmasked again");
      wait_clk(8);

      // during a batch
      batch = random_batch("alarm_batch", 600, 2, 300);
      launch(batch);
      wait_progress(PHASE_RELABEL, 30);
      measure_alarm("during relabel", latency);
      wait_clk(5);
      measure_fall("during relabel");
      wait_drained(batch, 20000);
      check_end(batch);
      reg_write(ADDR_IRQ_STATUS, 32'h7);

      // during a core reset alone the alarm path works and ALARM is set
      batch = random_batch("alarm_reset", 900, 20, 400);
      launch(batch);
      wait_progress(PHASE_SCATTER, 100);
      fork
        core_reset(20);
        begin
          wait_clk(6);
          measure_alarm("in a core reset", latency);
          wait_clk(2);
          measure_fall("in a core reset");
        end
      join
      wait_hclk(17);
      check_fabric_registers("after a core reset");
      reg_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after an alarm in a core reset");
      check_core_cleared("after a core reset");
      reg_write(ADDR_IRQ_STATUS, 32'h7);
      run_batch(random_batch("alarm_after_reset", 60, 20, 80), 10000);

      // a fabric reset under a high alarm: throttle low within 4 cycles, no interrupt, the sensor disabled
      set_alarm(1'b1);
      wait_clk(6);
      fork
        fabric_reset(5);
        begin
          wait_hclk(2);
          wait_until_time(hresetn_fall_time + 4.0 * clk_period);
          if (throttle !== 1'b0) begin
            fail("throttle high 4 clk cycles after hresetn fell");
          end
        end
      join
      forget_fabric_registers();
      reg_read(ADDR_SENSOR_CODE, data, 1'b1);
      if (data !== {24'h0, riu_sensor_stim::code_value}) begin
        fail($sformatf("SENSOR_CODE %h right after a fabric reset, expected %h with trim 0", data,
                       riu_sensor_stim::code_value));
      end
      check_fabric_registers("after a fabric reset");
      expect_throttle_low(20, "alarm after a fabric reset disabled the sensor");
      reg_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after an alarm in a fabric reset");

      // SENSOR_CTRL written in the first cycle after a fabric reset reaches the core within 40 cycles
      set_alarm(1'b0);
      wait_clk(8);
      fabric_reset(4);
      reg_write(ADDR_SENSOR_CTRL, {18'h0, 6'h01, 7'h0, 1'b1}, 1'b1);
      shadow_sensor_ctrl = 32'h0000_0101;
      wait_clk(40);
      measure_alarm("after a fabric reset", latency);
      wait_clk(4);
      measure_fall("after a fabric reset");
      wait_clk(8);
      $display("FIGURE alarm_cycles %0d", alarm_worst);
    endtask

    // THROTTLE HOLD HELPERS
    // Edges are numbered as in the throttle log: the sensor's alarm output changes after the edge that
    // follows set_alarm
    task automatic alarm_edge(bit level, output longint change);
      set_alarm(level);
      change = cycle + 1;
    endtask

    task automatic alarm_pulse(int high, output longint rise, output longint fall);
      alarm_edge(1'b1, rise);
      repeat (high - 1) @(negedge clk);
      alarm_edge(1'b0, fall);
    endtask

    task automatic wait_logged(longint last);
      while (throttle_logged < last) begin
        @(negedge clk);
      end
    endtask

    string origin_label = "n";

    function automatic string edge_name(longint value, longint origin);
      return (value >= origin) ? $sformatf("%s+%0d", origin_label, value - origin) :
                                 $sformatf("%s-%0d", origin_label, origin - value);
    endfunction

    // throttle after every edge from first to last, named from the edge origin (n)
    task automatic expect_levels(string what, longint origin, longint first, longint last, bit level);
      wait_logged(last);
      for (longint index = first; index <= last; index++) begin
        if (throttle_log[index % THROTTLE_LOG] !== level) begin
          fail($sformatf("%s: throttle %b after edge %s, expected %b from %s to %s", what,
                         throttle_log[index % THROTTLE_LOG], edge_name(index, origin), level,
                         edge_name(first, origin), edge_name(last, origin)));
          return;
        end
      end
    endtask

    // a single change of throttle from level to its opposite between edges first and last
    task automatic expect_one_change(string what, longint origin, longint first, longint last, bit level);
      int changes;
      wait_logged(last);
      changes = 0;
      for (longint index = first + 1; index <= last; index++) begin
        if (throttle_log[index % THROTTLE_LOG] !== throttle_log[(index - 1) % THROTTLE_LOG]) begin
          changes++;
        end
      end
      if (throttle_log[first % THROTTLE_LOG] !== level || throttle_log[last % THROTTLE_LOG] !== !level ||
          changes != 1) begin
        fail($sformatf("%s: throttle %b after %s, %b after %s with %0d changes, expected one change from %b", what,
                       throttle_log[first % THROTTLE_LOG], edge_name(first, origin),
                       throttle_log[last % THROTTLE_LOG], edge_name(last, origin), changes, level));
      end
    endtask

    // the alarm rose after edge rise and fell after edge fall: throttle rises after rise + 3 and falls
    // after fall + 3 + HOLD, with no gap
    task automatic expect_pulse(string what, longint rise, longint fall, int hold);
      expect_levels({what, ", rise"}, rise, rise, rise + 2, 1'b0);
      expect_levels(what, fall, rise + 3, fall + 2 + hold, 1'b1);
      expect_levels({what, ", release"}, fall, fall + 3 + hold, fall + 8 + hold, 1'b0);
    endtask

    // edges after the alarm's fall to throttle falling, from the log
    task automatic release_of(longint fall, int limit, output int fall_delay);
      wait_logged(fall + limit);
      fall_delay = -1;
      for (int delay = 0; delay <= limit; delay++) begin
        if (fall_delay < 0 && throttle_log[(fall + delay) % THROTTLE_LOG] === 1'b0) begin
          fall_delay = delay;
        end
      end
    endtask

    // THROTTLE_MASK with HOLD, MASK and noise in the other bits; it reads back at once
    task automatic write_hold(int hold, bit mask = 1'b0, bit settle = 1'b1, bit at_edge = 1'b0);
      logic [31:0] value;
      value = (test_random.next32() & ~THROTTLE_MASK_FIELDS) | {16'h0, 8'(hold), 7'h0, mask};
      reg_write(ADDR_THROTTLE_MASK, value, at_edge);
      shadow_mask = value & THROTTLE_MASK_FIELDS;
      reg_check(ADDR_THROTTLE_MASK, shadow_mask, $sformatf("THROTTLE_MASK right after a write of %h", value));
      if (settle) begin
        wait_clk(34);
      end
    endtask

    // THROTTLE_MASK written in the first hclk cycle after a reset ends, its HOLD then seen at throttle.
    // The caller is at that falling hclk edge.
    task automatic hold_after_reset(string what, int hold, bit enable_sensor);
      longint rise;
      longint fall;
      write_hold(hold, 1'b0, 1'b0, 1'b1);
      if (enable_sensor) begin
        reg_write(ADDR_SENSOR_CTRL, 32'h0000_0001);
        shadow_sensor_ctrl = 32'h0000_0001;
      end
      wait_clk(40);
      alarm_pulse(3, rise, fall);
      expect_pulse($sformatf("%s: HOLD %0d written in the first hclk cycle", what, hold), rise, fall, hold);
    endtask

    // EDGE m OF A SETTINGS TRANSFER
    // The bench sees only the window of 32 clk cycles in which the core's copy takes a THROTTLE_MASK
    // write, but m lies at the same distance from every write that begins at the same phase of the
    // two clocks, that is, a whole number of their common periods apart. A reference write sets MASK
    // under an alarm high for long, where throttle falls exactly after edge m + 2 (Requests that
    // meet), and gives m for the writes of the later slots.
    real    common_ns = 0.0;        // common period of clk and hclk
    longint common_edges = 0;       // clk edges in it
    real    slot_origin_ns = 0.0;   // falling hclk edge that began the reference write
    longint slot_origin_edge = 0;   // its edge m
    longint slot_used = 0;

    task automatic common_period();
      longint clk_ps;
      longint hclk_ps;
      longint a;
      longint b;
      longint r;
      clk_ps = 2 * longint'($rtoi(clk_period * 500.0 + 0.5));
      hclk_ps = longint'($rtoi(hclk_high * 1000.0 + 0.5)) + longint'($rtoi(hclk_low * 1000.0 + 0.5));
      a = clk_ps;
      b = hclk_ps;
      while (b != 0) begin
        r = a % b;
        a = b;
        b = r;
      end
      common_edges = hclk_ps / a;
      common_ns = real'(common_edges * clk_ps) / 1000.0;
    endtask

    // the next free slot that begins at least lead clk cycles from now: its number, its falling hclk
    // edge and edge m; plan_slot takes it
    function automatic longint peek_slot(int lead, output real start, output longint m);
      longint count;
      count = longint'($rtoi(($realtime + real'(lead) * clk_period - slot_origin_ns) / common_ns)) + 1;
      if (count <= slot_used) begin
        count = slot_used + 1;
      end
      start = slot_origin_ns + real'(count) * common_ns;
      m = slot_origin_edge + count * common_edges;
      return count;
    endfunction

    task automatic plan_slot(int lead, output real start, output longint m);
      slot_used = peek_slot(lead, start, m);
    endtask

    // THROTTLE_MASK written from the falling hclk edge at start; the random run's model takes it at m
    task automatic write_in_slot(real start, int hold, bit mask, longint m);
      wait_until_time(start - 0.5 * hclk_period);
      @(negedge hclk);
      if ($realtime < start - 0.0005 || $realtime > start + 0.0005) begin
        fail($sformatf("bench: slot write at %0.3f ns, planned at %0.3f ns", $realtime, start));
      end
      slot_edge_next = m;
      write_hold(hold, mask, 1'b0, 1'b1);
      slot_edge_next = -1;
    endtask

    // the reference write, with MASK clear in the core's copy and the sensor enabled; MASK is clear
    // again and the alarm low at the end
    task automatic slot_reference(int hold);
      longint rise;
      longint first;
      longint last;
      int fall_delay;
      write_hold(hold);
      common_period();
      alarm_edge(1'b1, rise);
      wait_clk(12);
      @(negedge hclk);
      slot_origin_ns = $realtime;
      slot_used = 0;
      write_hold(hold, 1'b1, 1'b0, 1'b1);
      wait_clk(40);
      first = mask_first_edge;
      last = mask_last_edge;
      expect_one_change("MASK set under a high alarm (reference)", first, first, last + 2, 1'b1);
      release_of(first, int'(last + 2 - first), fall_delay);
      slot_origin_edge = first + fall_delay - 2;
      expect_levels("MASK set under a high alarm (reference)", slot_origin_edge, rise + 3, slot_origin_edge + 1, 1'b1);
      note($sformatf("reference write: edge m %0d clk edges into its window of %0d, slots every %0.3f ns",
                     slot_origin_edge - first, last - first + 1, common_ns));
      set_alarm(1'b0);
      wait_clk(8);
      write_hold(hold);
    endtask

    // the sensor's alarm output changes after edge change
    task automatic alarm_after(longint change, bit level);
      @(negedge clk);
      if (cycle >= change) begin
        fail($sformatf("bench: alarm change after edge %0d planned at edge %0d", change, cycle));
      end
      while (cycle < change - 1) begin
        @(negedge clk);
      end
      riu_sensor_stim::alarm_level = level;
    endtask

    // throttle at level from edge m + first to m + change - 1, then at the other level to m + last
    task automatic expect_change_at(string what, longint m, int first, int change, int last, bit level);
      origin_label = "m";
      expect_levels(what, m, m + first, m + change - 1, level);
      expect_levels(what, m, m + change, m + last, !level);
      origin_label = "n";
    endtask

    // the write of a slot is in the window that the bench sees
    task automatic check_slot_window(string what, longint m);
      if (m < mask_first_edge || m > mask_last_edge) begin
        fail($sformatf("bench: %s: edge m %0d of the slot outside the write's window %0d to %0d", what, m,
                       mask_first_edge, mask_last_edge));
      end
    endtask

    // one timed write, with the alarm changes planned from its edge m: each entry of changes is an
    // edge from m and the level that the alarm takes after it
    task automatic slot_case(string what, int hold, bit mask, int changes [$], bit levels [$], output longint m);
      real start;
      plan_slot(100, start, m);
      fork
        write_in_slot(start, hold, mask, m);
        begin
          foreach (changes[index]) begin
            alarm_after(m + changes[index], levels[index]);
          end
        end
      join
      check_slot_window(what, m);
    endtask

    // the reference model's trace of throttle, run through the bench's own model
    task automatic check_throttle_trace();
      throttle_state state;
      logic [15:0] word;
      int high;
      $readmemh("tests/cases/bench/throttle_hold/throttle.hex", throttle_case);
      state = '0;
      high = 0;
      for (int index = 0; index < $size(throttle_case); index++) begin
        word = throttle_case[index];
        if ($isunknown(word)) begin
          fail($sformatf("bench: throttle.hex ends at line %0d, expected %0d lines", index, $size(throttle_case)));
          return;
        end
        state = throttle_next(state, word[11], word[10], word[9:2], word[12]);
        if (word[1] !== 1'b0 || state.level !== word[0]) begin
          fail($sformatf("throttle model against the reference model's trace at edge %0d: %b, expected %0d", index,
                         state.level, word[1:0]));
          return;
        end
        high += int'(state.level);
      end
      note($sformatf("throttle trace of the reference model: %0d edges, %0d high, all equal", $size(throttle_case),
                     high));
    endtask

    // THROTTLE HOLD
    // Each case of the interface's hold table. HOLD changes only between cases unless a case writes it.
    task automatic test_throttle_hold();
      longint rise;
      longint fall;
      longint again;
      longint last_fall;
      longint first;
      longint last;
      longint m;
      int fall_delay;
      int hold_old;
      int hold_new;
      int used_old;
      int used_new;
      bit allow_old;
      bit allow_new;
      logic [31:0] data;
      int hold_walk [11] = '{1, 2, 4, 8, 16, 32, 64, 128, 165, 90, 3};
      check_throttle_trace();
      power_on();
      traffic(0, 1'b1, 100, 100, 0);
      write_settings({18'h0, 6'h2A, 7'h0, 1'b1}, 32'h0, 32'h0);

      // HOLD 0: release 1.0.1, a one-cycle alarm gives one cycle
      alarm_pulse(12, rise, fall);
      expect_pulse("HOLD 0", rise, fall, 0);
      wait_clk(6);
      alarm_pulse(1, rise, fall);
      expect_pulse("HOLD 0, one-cycle alarm", rise, fall, 0);
      wait_clk(6);

      // every bit of HOLD written, read back and seen at throttle (design review T4)
      foreach (hold_walk[index]) begin
        write_hold(hold_walk[index]);
        alarm_pulse(test_random.range(1, 6), rise, fall);
        expect_pulse($sformatf("HOLD %0d", hold_walk[index]), rise, fall, hold_walk[index]);
        wait_clk(4);
      end

      // HOLD 255: the release figure
      write_hold(255);
      alarm_edge(1'b1, rise);
      repeat (5) @(negedge clk);
      throttle_delay(1'b0, fall_delay);
      fall = cycle - fall_delay;
      $display("FIGURE throttle_release_cycles %0d", fall_delay);
      if (fall_delay != 258) begin
        fail($sformatf("throttle fell %0d cycles after the alarm with HOLD 255, expected 258 (-1 is later than 260)",
                       fall_delay));
      end
      expect_pulse("HOLD 255", rise, fall, 255);

      // the alarm returns after a low time of 1 to HOLD + 3 (design review T1): no gap up to HOLD,
      // then low after edges n + 3 + HOLD to r + 2
      write_hold(4);
      for (int gap = 1; gap <= 7; gap++) begin
        alarm_pulse(6, rise, fall);
        repeat (gap - 1) @(negedge clk);
        alarm_pulse(5, again, last_fall);
        if (again != fall + gap) begin
          fail($sformatf("bench: the alarm returned after n+%0d, meant n+%0d", again - fall, gap));
        end
        if (gap <= 4) begin
          expect_levels($sformatf("HOLD 4, alarm low for %0d cycles", gap), fall, rise + 3, last_fall + 6, 1'b1);
        end else begin
          expect_levels($sformatf("HOLD 4, alarm low for %0d cycles", gap), fall, rise + 3, fall + 6, 1'b1);
          expect_levels($sformatf("HOLD 4, alarm low for %0d cycles, gap", gap), fall, fall + 7, again + 2, 1'b0);
          expect_levels($sformatf("HOLD 4, alarm low for %0d cycles, return", gap), fall, again + 3, last_fall + 6,
                        1'b1);
        end
        expect_levels($sformatf("HOLD 4, alarm low for %0d cycles, next release", gap), last_fall, last_fall + 7,
                      last_fall + 12, 1'b0);
        wait_clk(8);
      end

      // MASK ROWS AT A KNOWN EDGE m
      // m is the edge at which the core's copy changes, the alarm's changes are planned from it
      slot_reference(200);

      // set during a hold, the alarm low in the capture flop at edge m: low after m + 1
      slot_case("MASK set during a hold, alarm low", 200, 1'b1, '{-50, -20}, '{1'b1, 1'b0}, m);
      expect_change_at("MASK set during a hold, alarm low", m, -15, 1, 250, 1'b1);
      // cleared with the alarm low: the ended hold does not resume; the next alarm holds again
      slot_case("MASK cleared with the alarm low", 200, 1'b0, '{100, 110}, '{1'b1, 1'b0}, m);
      expect_change_at("MASK cleared with the alarm low", m, -30, 103, 312, 1'b0);
      expect_levels("MASK cleared with the alarm low, release", m, m + 313, m + 320, 1'b0);

      // set as the mask stage takes the fall (n = m - 2): the capture flop holds the alarm low at m
      slot_case("MASK set at edge n + 2", 200, 1'b1, '{-50, -2}, '{1'b1, 1'b0}, m);
      expect_change_at("MASK set at edge n + 2", m, -45, 1, 250, 1'b1);
      // cleared with the alarm rising after edge m: high 3 cycles after the rise
      slot_case("MASK cleared, alarm rising after m", 200, 1'b0, '{0, 10}, '{1'b1, 1'b0}, m);
      expect_change_at("MASK cleared, alarm rising after m", m, -30, 3, 212, 1'b0);
      expect_levels("MASK cleared, alarm rising after m, release", m, m + 213, m + 220, 1'b0);

      // set one edge earlier (n = m - 1): the capture flop holds the alarm high at m, low after m + 2
      slot_case("MASK set at edge n + 1", 200, 1'b1, '{-50, -1}, '{1'b1, 1'b0}, m);
      expect_change_at("MASK set at edge n + 1", m, -45, 2, 250, 1'b1);
      // cleared with the alarm rising after edge m - 1: high after m + 2, 3 cycles after the rise
      slot_case("MASK cleared, alarm rising after m - 1", 200, 1'b0, '{-1, 10}, '{1'b1, 1'b0}, m);
      expect_change_at("MASK cleared, alarm rising after m - 1", m, -30, 2, 212, 1'b0);
      expect_levels("MASK cleared, alarm rising after m - 1, release", m, m + 213, m + 220, 1'b0);

      // set during a hold in which the alarm rose again, high in the capture flop at m: low after m + 2
      slot_case("MASK set during a hold, alarm high", 200, 1'b1, '{-60, -40, -20}, '{1'b1, 1'b0, 1'b1}, m);
      expect_change_at("MASK set during a hold, alarm high", m, -57, 2, 250, 1'b1);
      // cleared after the hold that it ended, the alarm high at m: high after m + 2, then a hold
      slot_case("MASK cleared after a hold, alarm high", 200, 1'b0, '{10}, '{1'b0}, m);
      expect_change_at("MASK cleared after a hold, alarm high", m, -30, 2, 212, 1'b0);
      expect_levels("MASK cleared after a hold, alarm high, release", m, m + 213, m + 220, 1'b0);

      // the alarm rises again after edge m - 1, so the capture flop holds it low at m: low after m + 1
      slot_case("MASK set during a hold, alarm rising after m - 1", 200, 1'b1, '{-60, -40, -1}, '{1'b1, 1'b0, 1'b1},
                m);
      expect_change_at("MASK set during a hold, alarm rising after m - 1", m, -57, 1, 250, 1'b1);
      // cleared as the capture flop takes the alarm's fall at edge m: no rise and no hold
      slot_case("MASK cleared, alarm falling after m - 1", 200, 1'b0, '{-1}, '{1'b0}, m);
      expect_levels("MASK cleared, alarm falling after m - 1", m, m - 30, m + 250, 1'b0);

      // the alarm rises again after edge m - 2, high in the capture flop at m: low after m + 2
      slot_case("MASK set during a hold, alarm rising after m - 2", 200, 1'b1, '{-60, -40, -2, 30},
                '{1'b1, 1'b0, 1'b1, 1'b0}, m);
      expect_change_at("MASK set during a hold, alarm rising after m - 2", m, -57, 2, 250, 1'b1);
      write_hold(200);

      // HOLD written during a hold: the running hold keeps its count, the next fall takes the new value
      write_hold(100);
      alarm_pulse(4, rise, fall);
      wait_clk(5);
      write_hold(20, 1'b0, 1'b0);
      expect_pulse("HOLD 100, then 20 written during the hold", rise, fall, 100);
      wait_clk(8);
      alarm_pulse(4, rise, fall);
      expect_pulse("HOLD 20 after a write during a hold", rise, fall, 20);
      wait_clk(8);
      alarm_pulse(3, rise, fall);
      wait_clk(2);
      write_hold(150, 1'b0, 1'b0);
      expect_pulse("HOLD 20, then 150 written during the hold", rise, fall, 20);
      wait_clk(40);
      alarm_pulse(3, rise, fall);
      expect_pulse("HOLD 150 after a write during a hold", rise, fall, 150);
      wait_clk(8);

      // HOLD 0 written during a hold: the hold runs to its end, then release 1.0.1
      write_hold(100);
      alarm_pulse(4, rise, fall);
      wait_clk(5);
      write_hold(0, 1'b0, 1'b0);
      expect_pulse("HOLD 100, then 0 written during the hold", rise, fall, 100);
      wait_clk(8);
      alarm_pulse(4, rise, fall);
      expect_pulse("HOLD 0 after a write during a hold", rise, fall, 0);
      wait_clk(8);

      // a settings transfer meeting the fall: the copy taken at edge n + 1 or before is used, whole.
      // The copy changes at an edge of the write's window that the bench cannot see, so either value
      // is taken where the window allows it, and no mix of the bits of 0x0F and 0xF0.
      hold_old = 8'h0F;
      hold_new = 8'hF0;
      used_old = 0;
      used_new = 0;
      write_hold(hold_old);
      for (int offset = 0; offset < 16; offset++) begin
        alarm_edge(1'b1, rise);
        wait_clk(3);
        fork
          begin
            repeat (offset) @(negedge clk);
            alarm_edge(1'b0, fall);
          end
          begin
            @(negedge hclk);
            reg_write(ADDR_THROTTLE_MASK, {16'h0, 8'(hold_new), 8'h0}, 1'b1);
            shadow_mask = {16'h0, 8'(hold_new), 8'h0};
          end
        join
        wait_clk(40);
        first = mask_first_edge;
        last = mask_last_edge;
        allow_old = last >= fall + 2;
        allow_new = first <= fall + 1;
        release_of(fall, 260, fall_delay);
        if (fall_delay == 3 + hold_old && allow_old) begin
          used_old++;
        end else if (fall_delay == 3 + hold_new && allow_new) begin
          used_new++;
        end else begin
          fail($sformatf("HOLD %0d written at the fall, copy changing at %s to %s: throttle fell after n+%0d, allowed %s%s",
                         hold_new, edge_name(first, fall), edge_name(last, fall), fall_delay,
                         allow_old ? $sformatf("n+%0d ", 3 + hold_old) : "",
                         allow_new ? $sformatf("n+%0d", 3 + hold_new) : ""));
        end
        expect_levels($sformatf("HOLD written at the fall, offset %0d", offset), fall, rise + 3,
                      fall + fall_delay - 1, 1'b1);
        expect_levels($sformatf("HOLD written at the fall, offset %0d, release", offset), fall, fall + fall_delay,
                      fall + fall_delay + 4, 1'b0);
        hold_new = hold_old;
        hold_old = int'(shadow_mask[15:8]);
        wait_clk(4);
      end
      note($sformatf("settings transfer at the fall: the old HOLD used %0d times, the new %0d times", used_old,
                     used_new));
      if (used_old == 0 || used_new == 0) begin
        fail("bench: the transfers at the fall did not meet both sides of edge n + 2");
      end

      // the same at a known edge m: the new HOLD when m = n + 1, the old one when m = n + 2
      write_hold(8'h0F);
      slot_case("HOLD 0x0F, then 0xF0 reaching the copy at edge n + 1", 8'hF0, 1'b0, '{-20, -1}, '{1'b1, 1'b0}, m);
      expect_change_at("HOLD 0x0F, then 0xF0 reaching the copy at edge n + 1", m, -17, 242, 260, 1'b1);
      slot_case("HOLD 0xF0, then 0x0F reaching the copy at edge n + 2", 8'h0F, 1'b0, '{-20, -2}, '{1'b1, 1'b0}, m);
      expect_change_at("HOLD 0xF0, then 0x0F reaching the copy at edge n + 2", m, -17, 241, 260, 1'b1);
      alarm_pulse(3, rise, fall);
      expect_pulse("HOLD 0x0F after a transfer at edge n + 2", rise, fall, 8'h0F);
      wait_clk(8);

      // core data reset alone during a hold: the hold runs to its end, also when that is in the reset
      write_hold(100);
      alarm_pulse(5, rise, fall);
      wait_clk(10);
      core_reset(8);
      expect_pulse("rst_n during a hold", rise, fall, 100);
      alarm_pulse(5, rise, fall);
      wait_clk(90);
      core_reset(30);
      expect_pulse("rst_n at the end of a hold", rise, fall, 100);
      @(negedge hclk);
      if ($realtime > rst_n_rise_time + hclk_period) begin
        fail("bench: THROTTLE_MASK write later than the first hclk cycle after rst_n rose");
      end
      hold_after_reset("after rst_n", 33, 1'b0);
      wait_clk(40);

      // fabric reset during a hold: throttle low within 4 clk cycles, HOLD and MASK read 0
      write_hold(200);
      alarm_pulse(5, rise, fall);
      wait_clk(20);
      fork
        fabric_reset(4);
        begin
          wait_hclk(2);
          wait_until_time(hresetn_fall_time + 4.0 * clk_period);
          first = cycle;
        end
      join
      forget_fabric_registers();
      reg_read(ADDR_THROTTLE_MASK, data, 1'b1);
      if (data !== 32'h0) begin
        fail($sformatf("THROTTLE_MASK %h in the first hclk cycle after hresetn, expected 0", data));
      end
      expect_levels("hresetn during a hold", fall, rise + 3, hresetn_fall_cycle, 1'b1);
      expect_levels("hresetn during a hold", fall, first, fall + 260, 1'b0);
      fabric_reset(4);
      hold_after_reset("after hresetn", 77, 1'b1);
      wait_clk(90);

      // both resets during a hold
      alarm_pulse(5, rise, fall);
      wait_clk(20);
      fork
        core_reset(8);
        fabric_reset(6);
        begin
          wait_hclk(2);
          wait_until_time(hresetn_fall_time + 4.0 * clk_period);
          first = cycle;
        end
      join
      forget_fabric_registers();
      expect_levels("both resets during a hold", fall, rise + 3, hresetn_fall_cycle, 1'b1);
      expect_levels("both resets during a hold", fall, first, fall + 200, 1'b0);
      reg_check(ADDR_THROTTLE_MASK, 32'h0, "THROTTLE_MASK after both resets");
      fork
        core_reset(8);
        fabric_reset(6);
      join
      forget_fabric_registers();
      hold_after_reset("after both resets", 9, 1'b1);
      wait_clk(20);
      write_hold(0);
    endtask

    // THROTTLE AGAINST THE MODEL, RANDOM
    // The alarm, HOLD and MASK change at random, with low times around HOLD and writes around the
    // alarm's edges; the model checks throttle after every edge. A write in each slot that comes
    // near reaches the copy at a known edge m, and in turn sets MASK with the alarm low in the capture
    // flop at m (a hold), clears it, sets it with the alarm high, and clears it; the alarm's fall is
    // placed from 3 edges after m to 12 before it.
    task automatic test_throttle_random();
      longint end_cycle;
      longint next_write;
      longint rise;
      longint fall;
      longint m;
      real start;
      int hold;
      int high;
      int low;
      int offset;
      int ahead;
      int slots;
      int falls;
      bit write;
      bit slot;
      bit mask;
      logic [31:0] value;
      int hold_choice [8] = '{0, 1, 2, 3, 4, 7, 12, 30};
      power_on();
      traffic(0, 1'b1, 100, 100, 0);
      write_settings({18'h0, 6'h15, 7'h0, 1'b1}, 32'h0, 32'h0);
      slot_reference(0);
      model_arm(32'h0);
      end_cycle = cycle + 20000;
      next_write = cycle;
      slots = 0;
      falls = 0;
      while (cycle < end_cycle && model_armed) begin
        hold = int'(shadow_mask[15:8]);
        high = test_random.chance(40) ? test_random.range(1, 3) : test_random.range(4, 30);
        case (test_random.below(6))
          0: low = test_random.range(1, 3);
          1: low = hold - 1;
          2: low = hold;
          3: low = hold + 1;
          4: low = hold + test_random.range(2, 6);
          default: low = test_random.range(1, 60);
        endcase
        low = (low < 1) ? 1 : low;
        void'(peek_slot(0, start, m));
        slot = cycle >= next_write && m - cycle >= 70 && m - cycle <= 200;
        write = slot || (cycle >= next_write && test_random.chance(40));
        if (write) begin
          hold = test_random.chance(15) ? int'(test_random.below(256)) : hold_choice[test_random.below(8)];
          mask = slot ? (slots % 2 == 0) : test_random.chance(12);
          value = {16'(test_random.next32()), 8'(hold), 7'(test_random.next32()), mask};
          offset = test_random.range(0, high + low);
          // a write that the next slot's window would meet waits for the slot instead
          if (!slot && real'(offset + high + low + 40) * clk_period > start - $realtime) begin
            write = 1'b0;
          end
        end
        if (slot) begin
          plan_slot(0, start, m);
          case (slots % 4)
            0: ahead = test_random.range(2, (shadow_mask[15:8] < 10) ? 2 + int'(shadow_mask[15:8]) : 12);
            2: begin
              // the alarm high in the capture flop at m - 1 and m, so throttle is high after m
              ahead = test_random.range(-3, 1);
              high = (high < 6) ? 6 : high;
            end
            default: ahead = test_random.range(-3, 12);
          endcase
          slots++;
        end
        fork
          begin
            if (slot) begin
              alarm_after(m - ahead - high, 1'b1);
              alarm_after(m - ahead, 1'b0);
            end else begin
              alarm_pulse(high, rise, fall);
            end
            repeat (low - 1) @(negedge clk);
          end
          begin
            if (slot) begin
              write_in_slot(start, hold, mask, m);
            end else if (write) begin
              repeat (offset) @(negedge clk);
              reg_write(ADDR_THROTTLE_MASK, value);
              shadow_mask = value & THROTTLE_MASK_FIELDS;
            end
          end
        join
        if (write) begin
          next_write = cycle + 34;
        end
        falls++;
      end
      set_alarm(1'b0);
      wait_clk(300);
      if (model_armed) begin
        note($sformatf("throttle model: %0d edges checked, %0d alarm falls, %0d THROTTLE_MASK transfers, at most %0d candidates, MASK set under a high throttle with the alarm low %0d and high %0d times",
                       model_cycles, falls, model_transfers, model_most, model_mask_low, model_mask_high));
        note($sformatf("throttle model: %0d writes at a known edge m, MASK set there under a high throttle with the alarm low %0d and high %0d times",
                       model_placed, model_placed_low, model_placed_high));
        if (model_transfers < 60 || model_placed < 5 || model_placed_low == 0 || model_placed_high == 0) begin
          fail($sformatf("bench: the random run made %0d transfers, %0d at a known edge, of which %0d set MASK under a high throttle with the alarm low and %0d with it high",
                         model_transfers, model_placed, model_placed_low, model_placed_high));
        end
      end
      model_armed = 1'b0;
    endtask

    // CORE DATA RESET ALONE
    // the reset falls with a sampler beat offered, or with an output beat waiting for ready
    task automatic hold_beat(int phase);
      longint deadline;
      deadline = cycle + 2000;
      case (phase)
        PHASE_SCATTER: traffic(0, 1'b1, edge_ready_percent, uniq_ready_percent, 0);
        PHASE_RELABEL: traffic(smp_gap_percent, smp_idle_valid, 0, uniq_ready_percent, 0);
        default: traffic(smp_gap_percent, smp_idle_valid, edge_ready_percent, 0, 0);
      endcase
      do begin
        @(negedge clk);
      end while (cycle < deadline && !(phase == PHASE_SCATTER ? smp_valid === 1'b1 && smp_showing :
                                       phase == PHASE_RELABEL ? edge_valid === 1'b1 : uniq_valid === 1'b1));
      if (cycle >= deadline) begin
        fail($sformatf("bench: no beat waiting in phase %0d", phase));
      end
    endtask

    task automatic first_access_after_core_reset(string what);
      logic [31:0] data;
      int response;
      @(negedge hclk);
      if ($realtime > rst_n_rise_time + hclk_period) begin
        fail($sformatf("bench: %s: the first access comes %0.3f ns after rst_n rose", what, $realtime - rst_n_rise_time));
      end
      ahb_access(1'b0, ADDR_STATUS, 32'h0, 3'd2, data, response, 1'b1);
      if (response != RESP_ERROR) begin
        fail($sformatf("%s: STATUS read in the first hclk cycle after rst_n rose answered %0d, expected ERROR",
                       what, response));
      end
      wait_until_time(rst_n_rise_time + 6.0 * hclk_period);
      check_core_cleared(what);
    endtask

    task automatic test_reset_core();
      riu_batch batch;
      riu_batch next_batch;
      logic [31:0] data;
      int response;
      power_on();
      write_settings({18'h0, 6'h33, 7'h0, 1'b1}, 32'h0, 32'h5);
      for (int phase = 0; phase < 3; phase++) begin
        traffic(20, 1'b1, 70, 70, 0);
        batch = random_batch($sformatf("core_reset_%0d", phase), 1200, int'(test_random.below(29)), 500);
        launch(batch);
        note(batch.summary());
        wait_progress(phase, phase_amount(phase));
        hold_beat(phase);
        next_batch = random_batch($sformatf("after_core_reset_%0d", phase), batch.edge_count, batch.slice_shift, 300);
        fork
          core_reset(int'(24.0 / clk_period) + 8);
          begin
            // the next batch's first beat waits on the sampler link through the reset
            wait_clk(6);
            traffic(0, 1'b1, 70, 70, 0);
            @(negedge clk);
            arm(next_batch);
            wait_clk(2);
            ahb_access(1'b0, ADDR_STATUS, 32'h0, 3'd2, data, response);
            if (response != RESP_ERROR) begin
              fail($sformatf("STATUS read in a core reset answered %0d, expected ERROR", response));
            end
            ahb_access(1'b1, ADDR_CTRL, 32'h1, 3'd2, data, response);
            if (response != RESP_ERROR) begin
              fail($sformatf("START in a core reset answered %0d, expected ERROR", response));
            end
          end
        join
        first_access_after_core_reset($sformatf("after core reset %0d", phase));
        reg_check(ADDR_EDGE_COUNT, shadow_edge_count, "EDGE_COUNT after a core reset");
        check_fabric_registers("after a core reset");
        reg_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset");
        if (smp_taken != 0 || ready_first_cycle >= 0) begin
          fail("smp_ready rose after a core reset without START");
        end
        start(next_batch);
        note(next_batch.summary());
        wait_drained(next_batch, 40000);
        check_end(next_batch);
      end

      // START in the first hclk cycle after a core reset answers ERROR and is not sent
      batch = random_batch("core_reset_first_start", batch.edge_count, batch.slice_shift, 200);
      fork
        core_reset(8);
        begin
          wait_clk(6);
          @(negedge clk);
          arm(batch);
        end
      join
      @(negedge hclk);
      ahb_access(1'b1, ADDR_CTRL, 32'h1, 3'd2, data, response, 1'b1);
      if (response != RESP_ERROR) begin
        fail($sformatf("START in the first hclk cycle after rst_n rose answered %0d, expected ERROR", response));
      end
      wait_clk(50);
      if (ready_first_cycle >= 0) begin
        fail("a START answered with ERROR started a batch");
      end
      check_core_cleared("after a refused first START");
      start(batch);
      wait_drained(batch, 40000);
      check_end(batch);

      // THROTTLE_MASK with HOLD in the first hclk cycle after a core reset reaches the core
      core_reset(8);
      @(negedge hclk);
      hold_after_reset("after a core reset", 41, 1'b0);
      write_hold(0);

      reset_in_probes();
    endtask

    // CORE RESET WHILE RELABEL PROBES
    // The reset cuts slice 0's relabel in a run of far probes, at four points seven cycles apart. One
    // pair of displaced keys holds the lanes for 30 cycles, 14 of them on its first key, so one of the
    // points falls there. The next batch starts with keys found at home in sets that never spill, and
    // each must be answered at displacement 0 whatever probe the reset cut.
    localparam int PROBE_RESET_POINTS = 4;
    localparam int PROBE_RESET_STEP = 7;

    task automatic reset_in_probes();
      riu_batch batch;
      int first;
      int shift;
      int fast_beats;
      first = int'(test_random.below(SETS));
      shift = int'(test_random.below(29));
      // each home and its next six sets, and the store, before the displaced keys
      fast_beats = (DISPLACEMENT * PROBE_HOMES * WAYS + STORE_DEPTH) / 4;
      traffic(0, 1'b1, 100, 100, 0);
      for (int point = 0; point <= PROBE_RESET_POINTS; point++) begin
        batch = probe_batch($sformatf("probe_reset_%0d", point), first, shift);
        if (batch.displaced[0] != 2 * PROBE_HOMES || batch.err_table || batch.err_list) begin
          fail($sformatf("bench: the probe batch displaces %0d keys", batch.displaced[0]));
        end
        launch(batch);
        note(batch.summary());
        if (point == PROBE_RESET_POINTS) begin
          wait_drained(batch, 20000);
          check_end(batch);
          break;
        end

        // two beats into the displaced keys, then the point's offset
        wait_progress(PHASE_RELABEL, fast_beats + 2);
        if (exp_edge.size() < 8) begin
          fail("bench: the probe batch ends before its reset point");
        end
        wait_clk(PROBE_RESET_STEP * point);
        core_reset(8);
        wait_until_time(rst_n_rise_time + 6.0 * hclk_period);
        check_core_cleared($sformatf("after a core reset in relabel probes, point %0d", point));
      end
    endtask

    // FABRIC RESET ALONE
    task automatic test_reset_fabric();
      riu_batch batch;
      logic [31:0] data;
      logic [31:0] status;
      int response;
      power_on();
      for (int phase = 0; phase < 3; phase++) begin
        write_settings({18'h0, 6'h0C, 7'h0, 1'b1}, 32'(phase & 1), 32'h7);
        traffic(15, 1'b1, 75, 75, 0);
        batch = random_batch($sformatf("fabric_reset_%0d", phase), 1300, int'(test_random.below(29)), 600);
        launch(batch);
        note(batch.summary());
        wait_progress(phase, phase_amount(phase));

        // a write during the reset is ignored
        fork
          fabric_reset(5 + phase);
          begin
            wait_hclk(2);
            bus_request(OP_WRITE_IN_RESET, 1'b1, ADDR_IRQ_ENABLE, 32'h7, 3'd2, 1'b0, data, response);
          end
        join
        forget_fabric_registers();

        // a core register read in the first cycle waits for a fresh snapshot of the running batch
        if (phase == 1) begin
          reg_write(ADDR_IRQ_ENABLE, 32'h4, 1'b1);
          irq_enable_shadow = 4;
          reg_read(ADDR_STATUS, status);
        end else begin
          reg_read(ADDR_STATUS, status, 1'b1);
        end
        if ($realtime > hresetn_rise_time + 17.0 * hclk_period) begin
          fail("STATUS read after a fabric reset took more than 16 hclk cycles");
        end
        if (status !== 32'h1 && !(status === 32'h2 && batch_drained())) begin
          fail($sformatf("STATUS %h right after a fabric reset in a batch, expected the running batch's", status));
        end
        check_fabric_registers("after a fabric reset");
        reg_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a fabric reset");
        wait_drained(batch, 40000);
        check_end(batch);
      end

      // after DONE: status and counts are sent again
      fabric_reset(4);
      forget_fabric_registers();
      reg_read(ADDR_SLICE_SHIFT, data, 1'b1);
      if (data !== 32'h0) begin
        fail($sformatf("SLICE_SHIFT %h in the first cycle after a fabric reset", data));
      end
      reg_check(ADDR_STATUS, 32'h2, "STATUS resent after a fabric reset");
      check_counts(batch, "after a fabric reset");
      reg_read(ADDR_BATCH_CYCLES, data);
      if (data !== last_batch_cycles) begin
        fail($sformatf("BATCH_CYCLES %0d after a fabric reset, expected %0d", data, last_batch_cycles));
      end

      // START in the first cycle after a fabric reset is handled as usual: EDGE_COUNT is 0, so refused
      fabric_reset(4);
      reg_write(ADDR_CTRL, 32'h1, 1'b1);
      wait_clk(40);
      reg_check(ADDR_STATUS, 32'h12, "STATUS after START with the reset EDGE_COUNT");
      reg_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a refused start");
      traffic(0, 1'b1, 100, 100, 0);
      run_batch(random_batch("after_fabric_reset", 501, 7, 400));

      // THROTTLE_MASK with HOLD in the first cycle after a fabric reset reaches the core
      fabric_reset(4);
      forget_fabric_registers();
      hold_after_reset("after a fabric reset", 57, 1'b1);
      write_hold(0);
    endtask

    // BOTH RESETS
    task automatic test_reset_both();
      riu_batch batch;
      logic [31:0] data;
      int response;
      power_on();
      for (int phase = 0; phase < 3; phase++) begin
        write_settings({18'h0, 6'h3F, 7'h0, 1'b1}, 32'h1, 32'h7);
        traffic(10, 1'b1, 80, 80, 0);
        batch = random_batch($sformatf("both_reset_%0d", phase), 1000, int'(test_random.below(29)), 500);
        launch(batch);
        note(batch.summary());
        wait_progress(phase, phase_amount(phase));
        hold_beat(phase);

        // released in either order
        fork
          core_reset((phase == 1) ? 8 : 16);
          fabric_reset((phase == 1) ? 6 : 4);
        join
        forget_fabric_registers();
        reg_read(ADDR_IRQ_ENABLE, data, 1'b1);
        if (data !== 32'h0) begin
          fail($sformatf("IRQ_ENABLE %h in the first cycle after both resets", data));
        end
        wait_until_time(rst_n_rise_time + 6.0 * hclk_period);
        wait_clk(2);
        if (smp_taken != 0 || ready_first_cycle >= 0) begin
          fail("smp_ready rose after both resets");
        end
        check_fabric_registers("after both resets");
        check_core_cleared("after both resets");
        reg_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
        if (throttle !== 1'b0) begin
          fail("throttle high after both resets");
        end
        traffic(0, 1'b1, 100, 100, 0);
        run_batch(random_batch($sformatf("after_both_%0d", phase), 9 + 2 * phase, 28 - 14 * phase, 15));
      end
      run_batch(random_batch("after_both_large", 2047, 11, 900));

      // THROTTLE_MASK with HOLD in the first cycle after both resets reaches the core
      fork
        core_reset(8);
        fabric_reset(6);
      join
      forget_fabric_registers();
      hold_after_reset("after both resets", 23, 1'b1);
      write_hold(0);
    endtask

    // RESET SWEEP
    localparam int KIND_CORE = 0;
    localparam int KIND_FABRIC = 1;
    localparam int KIND_BOTH = 2;

    function automatic string kind_name(int kind);
      case (kind)
        KIND_CORE: return "rst_n";
        KIND_FABRIC: return "hresetn";
        default: return "both";
      endcase
    endfunction

    // each reset at its minimum length; offset counts clk cycles for rst_n alone, hclk cycles otherwise
    task automatic apply_reset(int kind, int offset);
      case (kind)
        KIND_CORE: begin
          repeat (offset) @(posedge clk);
          core_reset(8);
        end
        KIND_FABRIC: begin
          repeat (offset) @(negedge hclk);
          fabric_reset(4);
        end
        default: begin
          repeat (offset) @(negedge hclk);
          fork
            core_reset(8);
            fabric_reset(4);
          join
        end
      endcase
    endtask

    // every domain settled: 16 hclk cycles after either reset ends
    task automatic settle(int kind);
      if (kind != KIND_FABRIC) begin
        wait_until_time(rst_n_rise_time + 16.0 * hclk_period);
      end
      if (kind != KIND_CORE) begin
        wait_until_time(hresetn_rise_time + 16.0 * hclk_period);
      end
    endtask

    task automatic random_settings();
      logic [31:0] value;
      value = test_random.next32();
      riu_sensor_stim::code_value = value[31:24];
      write_settings({18'h0, value[13:8], 7'h0, value[0]}, {16'h0, value[23:16], 7'h0, value[1]}, 32'(value[4:2]));
    endtask

    // SENSOR_CODE shows the trim that reached the sensor pins
    task automatic check_sensor_code(string what);
      reg_check(ADDR_SENSOR_CODE, {24'h0, riu_sensor_stim::code_value ^ {2'b00, shadow_sensor_ctrl[13:8]}},
                {what, ": SENSOR_CODE"});
    endtask

    function automatic riu_batch sweep_batch(string name, int shift_avoid, int count_avoid);
      int shift;
      int count;
      do begin
        shift = int'(test_random.below(29));
      end while (shift == shift_avoid);
      do begin
        count = test_random.range(40, 70);
      end while (count == count_avoid);
      return random_batch(name, count, shift, test_random.range(20, 2 * count));
    endfunction

    int config_latency = 0;
    int status_latency = 0;
    int sweep_started [3] = '{0, 0, 0};
    bit previous_cleared = 1'b0;
    int sweep_lost [3] = '{0, 0, 0};

    // cycles of a configuration transfer and of a status transfer, without resets
    task automatic calibrate(ref riu_batch previous);
      riu_batch batch;
      logic [31:0] status;
      longint issued;
      batch = sweep_batch("calibrate", previous.slice_shift, previous.edge_count);
      configure(batch);
      @(negedge clk);
      arm(batch);
      start_cycle = cycle;
      @(negedge hclk);
      issued = cycle;
      reg_write(ADDR_CTRL, 32'h1, 1'b1);
      wait_drained(batch, 10000);
      config_latency = int'(ready_first_cycle - issued);
      do begin
        reg_read(ADDR_STATUS, status);
      end while (!status[STATUS_DONE] && cycle < last_uniq_cycle + 400);
      status_latency = int'(cycle - last_uniq_cycle);
      check_end(batch);
      note($sformatf("configuration transfer: smp_ready %0d clk cycles after the START address phase; status transfer: DONE read %0d clk cycles after the last beat",
                     config_latency, status_latency));
      previous = batch;
    endtask

    task automatic sweep_config(int kind, int offset, ref riu_batch previous);
      riu_batch batch;
      logic [31:0] unused;
      logic [31:0] status;
      int response;
      bit started;
      string what;
      what = $sformatf("%s at %0d in a configuration transfer", kind_name(kind), offset);
      random_settings();
      traffic(0, 1'b1, 100, 100, 0);
      batch = sweep_batch($sformatf("config_%s_%0d", kind_name(kind), offset), previous.slice_shift, previous.edge_count);
      configure(batch);
      @(negedge clk);
      arm(batch);
      rearm_on_reset = 1'b1;
      start_cycle = cycle;
      @(negedge hclk);
      fork
        ahb_access(1'b1, ADDR_CTRL, 32'h1, 3'd2, unused, response, 1'b1);
        apply_reset(kind, offset);
      join
      if (kind != KIND_CORE) begin
        forget_fabric_registers();
      end
      settle(kind);
      wait_clk(8);
      rearm_on_reset = 1'b0;
      started = ready_first_cycle >= 0;
      check_sensor_code(what);
      if (response == RESP_ERROR && started) begin
        fail($sformatf("%s: START answered ERROR but a batch started", what));
      end
      check_fabric_registers(what);
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_START_REFUSED] !== 1'b0) begin
        fail($sformatf("%s: START_REFUSED set, so a value that neither side wrote reached the core", what));
      end
      if (started) begin
        sweep_started[kind]++;
      end else begin
        sweep_lost[kind]++;
      end
      if (started) begin
        if (status !== 32'h1 && !(status === batch.expected_status_end() && batch_drained())) begin
          fail($sformatf("%s: STATUS %h with the batch started", what, status));
        end
        wait_drained(batch, 10000);
        check_end(batch);
      end else begin
        if (kind == KIND_FABRIC && !previous_cleared) begin
          if (status !== previous.expected_status_end()) begin
            fail($sformatf("%s: STATUS %h, expected the last batch's %h", what, status, previous.expected_status_end()));
          end
          check_counts(previous, what);
        end else begin
          check_core_cleared(what);
        end
        disarm();
        wait_clk(2);
        reg_write(ADDR_IRQ_STATUS, 32'h7);
        launch(batch);
        wait_drained(batch, 10000);
        check_end(batch);
      end
      previous = batch;
      previous_cleared = 1'b0;
    endtask

    task automatic sweep_status(int kind, int offset, ref riu_batch previous);
      riu_batch batch;
      logic [31:0] data;
      logic [31:0] batch_cycles;
      logic [31:0] expected;
      int response;
      string what;
      what = $sformatf("%s at %0d in a status transfer", kind_name(kind), offset);
      random_settings();
      traffic(0, 1'b1, 100, 100, 0);
      batch = sweep_batch($sformatf("status_%s_%0d", kind_name(kind), offset), previous.slice_shift, previous.edge_count);
      launch(batch);
      wait_drained(batch, 10000);
      apply_reset(kind, offset);
      if (kind != KIND_CORE) begin
        forget_fabric_registers();
      end

      // every read while the domains settle holds one side's value: the batch's after hresetn, 0 after rst_n
      batch_cycles = 32'h0;
      for (int round = 0; round < 6; round++) begin
        ahb_access(1'b0, ADDR_STATUS, 32'h0, 3'd2, data, response);
        expected = (kind == KIND_FABRIC) ? batch.expected_status_end() : 32'h0;
        if (!(response == RESP_OKAY && data === expected) && !(response == RESP_ERROR && kind != KIND_FABRIC)) begin
          fail($sformatf("%s: STATUS read %0d answered %0d with %h, expected %h", what, round, response, data, expected));
        end
        ahb_access(1'b0, ADDR_UNIQUE_COUNT0 + 12'(4 * (round % 4)), 32'h0, 3'd2, data, response);
        expected = (kind == KIND_FABRIC) ? 32'(batch.unique_count[round % 4]) : 32'h0;
        if (!(response == RESP_OKAY && data === expected) && !(response == RESP_ERROR && kind != KIND_FABRIC)) begin
          fail($sformatf("%s: UNIQUE_COUNT%0d answered %0d with %h, expected %h", what, round % 4, response, data,
                         expected));
        end
        ahb_access(1'b0, ADDR_BATCH_CYCLES, 32'h0, 3'd2, data, response);
        if (kind == KIND_FABRIC) begin
          if (response != RESP_OKAY || !cycles_plausible(data) || (batch_cycles != 0 && data !== batch_cycles)) begin
            fail($sformatf("%s: BATCH_CYCLES answered %0d with %0d", what, response, data));
          end
          batch_cycles = data;
        end else if (!(response == RESP_OKAY && data === 32'h0) && response != RESP_ERROR) begin
          fail($sformatf("%s: BATCH_CYCLES answered %0d with %h, expected 0", what, response, data));
        end
      end
      settle(kind);

      // settled values
      check_fabric_registers(what);
      check_sensor_code(what);
      if (kind == KIND_FABRIC) begin
        reg_check(ADDR_STATUS, batch.expected_status_end(), {what, ": STATUS"});
        check_counts(batch, what);
      end else begin
        check_core_cleared(what);
      end
      reg_read(ADDR_IRQ_STATUS, data);
      expected = 32'h1 | (32'(batch.err_table || batch.err_list) << IRQ_ERROR);
      if (kind == KIND_CORE ? data !== expected : (data !== expected && data !== 32'h0)) begin
        fail($sformatf("%s: IRQ_STATUS %h, expected %h%s", what, data, expected, kind == KIND_CORE ? "" : " or 0"));
      end
      reg_write(ADDR_IRQ_STATUS, 32'h7);
      previous = batch;
      previous_cleared = kind != KIND_FABRIC;
    endtask

    task automatic test_reset_sweep();
      riu_batch previous;
      int config_window;
      int status_window;
      power_on();
      traffic(0, 1'b1, 100, 100, 0);
      previous = random_batch("sweep_start", 33, 0, 40);
      run_batch(previous, 10000);
      calibrate(previous);
      config_window = config_latency + 12;
      status_window = status_latency + 4;
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset <= ((kind == KIND_CORE) ? config_window : config_window / 2 + 2); offset++) begin
          sweep_config(kind, offset, previous);
        end
        for (int offset = 0; offset <= ((kind == KIND_CORE) ? status_window : status_window / 2 + 2); offset++) begin
          sweep_status(kind, offset, previous);
        end
      end
      for (int kind = 0; kind < 3; kind++) begin
        note($sformatf("%s in a configuration transfer: %0d batches started, %0d starts lost", kind_name(kind),
                       sweep_started[kind], sweep_lost[kind]));
      end
      run_batch(random_batch("sweep_end", 1001, 19, 700), 20000);
    endtask

    // ROUTE FIFO AT ITS DEPTH
    // Design review row M6. Every batch repeats a block of 16 beats that holds 16 keys of each slice, so
    // any 16 beats in a row reserve every response entry exactly. edge_ready is held low in relabel until
    // the route FIFO holds 16 beats with every response entry reserved, then released for a while, and
    // held again while enough beats are left. The route check module counts the cycles at that point and
    // checks every route write and assembly; a run without it fails.
    localparam int ROUTE_BLOCK = 16;
    localparam int ROUTE_HOLDS = 4;
    localparam int ROUTE_HOLD_LIMIT = 400;

    // slices of the block's 64 lanes, 16 of each, in one of several arrangements
    function automatic void route_block(int pattern, ref logic [1:0] lanes [64]);
      logic [1:0] spare;
      int pick;
      for (int beat = 0; beat < ROUTE_BLOCK; beat++) begin
        for (int lane = 0; lane < 4; lane++) begin
          case (pattern)
            0: lanes[4 * beat + lane] = 2'(beat + lane);    // one key of each slice in every beat, lanes rotating
            1: lanes[4 * beat + lane] = 2'(beat);           // every key of a beat to one slice, the next beat to another
            2: lanes[4 * beat + lane] = 2'(beat / 4);       // four beats in a row to one slice
            default: lanes[4 * beat + lane] = 2'(lane);
          endcase
        end
      end

      // both keys of each edge to one slice, edges shuffled
      if (pattern == 3) begin
        for (int edge_index = 0; edge_index < 2 * ROUTE_BLOCK; edge_index++) begin
          lanes[2 * edge_index] = 2'(edge_index % 4);
          lanes[2 * edge_index + 1] = 2'(edge_index % 4);
        end
        for (int edge_index = 2 * ROUTE_BLOCK - 1; edge_index > 0; edge_index--) begin
          pick = int'(test_random.below(edge_index + 1));
          spare = lanes[2 * edge_index];
          lanes[2 * edge_index] = lanes[2 * pick];
          lanes[2 * edge_index + 1] = lanes[2 * pick];
          lanes[2 * pick] = spare;
          lanes[2 * pick + 1] = spare;
        end
      end

      // lanes shuffled over the whole block
      if (pattern == 4) begin
        for (int slot = 4 * ROUTE_BLOCK - 1; slot > 0; slot--) begin
          pick = int'(test_random.below(slot + 1));
          spare = lanes[slot];
          lanes[slot] = lanes[pick];
          lanes[pick] = spare;
        end
      end

      // every key of a beat to one slice, beats shuffled
      if (pattern == 5) begin
        for (int beat = 0; beat < ROUTE_BLOCK; beat++) begin
          for (int lane = 0; lane < 4; lane++) begin
            lanes[4 * beat + lane] = 2'(beat);
          end
        end
        for (int beat = ROUTE_BLOCK - 1; beat > 0; beat--) begin
          pick = int'(test_random.below(beat + 1));
          spare = lanes[4 * beat];
          for (int lane = 0; lane < 4; lane++) begin
            lanes[4 * beat + lane] = lanes[4 * pick + lane];
            lanes[4 * pick + lane] = spare;
          end
        end
      end
    endfunction

    function automatic riu_batch route_batch(string name, int pattern, int edge_count, int shift);
      logic [1:0] lanes [64];
      logic [29:0] pool [4][$];
      logic [29:0] endpoints [$];
      logic [1:0] slice;
      route_block(pattern, lanes);
      for (int slice_index = 0; slice_index < 4; slice_index++) begin
        for (int index = 0; index < 60; index++) begin
          pool[slice_index].push_back(make_id(28'(test_random.next32()), 2'(slice_index), shift));
        end
      end
      for (int index = 0; index < 2 * edge_count; index++) begin
        slice = lanes[index % (4 * ROUTE_BLOCK)];
        endpoints.push_back(pool[slice][test_random.below(60)]);
      end
      return listed_batch(name, shift, endpoints);
    endfunction

    // a beat waits at the edge output, which in the first hold is the first beat of relabel
    task automatic wait_beat_waiting(riu_batch batch);
      longint deadline;
      deadline = cycle + 20000;
      while (edge_valid !== 1'b1 && cycle < deadline) begin
        @(negedge clk);
      end
      if (edge_valid !== 1'b1) begin
        fail($sformatf("%s: no edge beat within 20000 cycles", batch.name));
      end
    endtask

    task automatic test_route_full();
      riu_batch batch;
      string names [6] = '{"spread", "slice_per_beat", "slice_per_four_beats", "slice_per_edge", "shuffled",
                           "slice_per_beat_shuffled"};
      int counts [6] = '{512, 512, 512, 512, 511, 512};
      int holds;
      int reached;
      int waited;
      int first_cycles;
      int total_holds;
      int only;
      int batches;
      only = -1;
      void'($value$plusargs("route_pattern=%d", only));   // one pattern alone
      power_on();
      write_settings(32'h0, 32'h0, 32'h1);
      total_holds = 0;
      batches = 0;
      foreach (names[pattern]) begin
        if (only >= 0 && pattern != only) begin
          continue;
        end
        batches++;
        batch = route_batch({"route_", names[pattern]}, pattern, counts[pattern], int'(test_random.below(29)));
        traffic(0, 1'b1, 0, 100, 0);
        launch(batch);
        note(batch.summary());

        // hold in relabel, the first time from its first beat on
        holds = 0;
        while (holds < ROUTE_HOLDS && exp_edge.size() >= 2 + ROUTE_BLOCK + 4) begin
          traffic(0, 1'b1, 0, 100, 0);
          reached = route_full_reached;
          first_cycles = route_full_cycles;
          wait_beat_waiting(batch);
          waited = 0;
          while (route_full_reached == reached && waited < ROUTE_HOLD_LIMIT) begin
            @(negedge clk);
            waited++;
          end
          if (route_full_reached == reached) begin
            fail($sformatf("%s: hold %0d: route FIFO not at 16 beats with every response entry reserved after %0d cycles of edge_ready low (%0d edge beats left)",
                           batch.name, holds + 1, waited, exp_edge.size()));
            break;
          end
          wait_clk(int'(test_random.range(1, 12)));
          note($sformatf("%s: hold %0d: route FIFO at 16 beats with every response entry reserved %0d cycles after a beat waited, for %0d cycles",
                         batch.name, holds + 1, waited, route_full_cycles - first_cycles));
          holds++;

          // release for a while
          traffic(0, 1'b1, 100, 100, 0);
          wait_clk(int'(test_random.range(2, 24)));
        end
        total_holds += holds;
        if (holds != ROUTE_HOLDS) begin
          fail($sformatf("%s: %0d of %0d holds reached the route FIFO's depth", batch.name, holds, ROUTE_HOLDS));
        end

        // the rest of the batch with edge_ready at random
        traffic(0, 1'b1, 60, 100, 0);
        wait_drained(batch, 20000);
        check_end(batch);
      end

      if (batches == 0) begin
        fail($sformatf("route_full: no pattern %0d", only));
      end
      if (!route_check_bound) begin
        fail("route_full: the route check module is not bound into the design; run the test with make route-full");
      end
      if (route_check_errors != 0) begin
        fail($sformatf("route_full: %0d route check errors", route_check_errors));
      end
      $display("route_full: %0d of %0d holds reached 16 route entries with every response entry reserved, %0d cycles in all; route queue at most %0d beats against a head register and %0d store slots; %0d route check errors",
               total_holds, ROUTE_HOLDS * batches, route_full_cycles, route_queue_most, route_store_slots,
               route_check_errors);
    endtask

    // DISPATCH
    // A run may name several tests, separated by commas, which follow one another
    task automatic run_test();
      string names [$];
      split_names(test_name, names);
      foreach (names[index]) begin
        run_one(names[index]);
      end
    endtask

    task automatic run_one(string name);
      case (name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "small_odd": test_small_odd();
        "back_to_back": test_back_to_back();
        "skew": test_skew();
        "overflow": test_overflow();
        "registers": test_registers();
        "alarm": test_alarm();
        "reset_core": test_reset_core();
        "reset_fabric": test_reset_fabric();
        "reset_both": test_reset_both();
        "reset_sweep": test_reset_sweep();
        "cycles": test_cycles();
        "spill_found": test_spill_found();
        "route_full": test_route_full();
        "throttle_hold": test_throttle_hold();
        "throttle_random": test_throttle_random();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  riu_tb_program program_run;

  // simulated time limits, about three times what each test needs; a run of several adds them
  function automatic real watchdog_for(string text);
    string names [$];
    real total;
    split_names(text, names);
    total = 0.0;
    foreach (names[index]) begin
      total += test_watchdog(names[index]);
    end
    return total;
  endfunction

  function automatic real test_watchdog(string name);
    case (name)
      "workload": return 20000.0;
      "backpressure": return 60000.0;
      "small_odd": return 40000.0;
      "back_to_back": return 25000.0;
      "skew": return 40000.0;
      "overflow": return 80000.0;
      "registers": return 30000.0;
      "alarm": return 10000.0;
      "reset_core": return 45000.0;
      "reset_fabric": return 25000.0;
      "reset_both": return 20000.0;
      "cycles": return 300000.0;
      "spill_found": return 40000.0;
      "route_full": return 40000.0;
      "throttle_hold": return 100000.0;
      "throttle_random": return 70000.0;
      default: return 150000.0;
    endcase
  endfunction

  // MAIN
  initial begin : main
    string period_text;
    riu_sensor_stim::alarm_level = 1'b0;
    riu_sensor_stim::code_value = 8'h00;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    cycle_trace = $test$plusargs("cycle_trace");
    if ($value$plusargs("period_ns=%s", period_text)) begin
      clk_period = period_text.atoreal();
    end
    if (clk_period <= 0.0) begin
      clk_period = 1.0;
    end
    watchdog_ns = watchdog_for(test_name) * ((clk_period > 1.0) ? clk_period : 1.0);
    agent_random = new(64'(seed) + 64'h1000);
    test_random = new(64'(seed));
    hclk_phase = 0.1 + 0.8 * real'(agent_random.below(1000)) / 1000.0;
    hclk_period = hclk_high + hclk_low;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period, hclk_high + hclk_low));

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_phase);
        forever begin
          hclk = 1'b1;
          #(hclk_high);
          hclk = 1'b0;
          #(hclk_low);
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s did not end within %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    program_run = new();
    program_run.run_test();
    finish_run();
  end

endmodule

