diff -ru a/tb/riu_tb.sv b/tb/riu_tb.sv
--- a/tb/riu_tb.sv
+++ b/tb/riu_tb.sv
@@ -176,6 +176,27 @@
   bit           rearm_on_reset = 1'b0;
   int           alarm_quiet = 0;
 
+  // THROTTLE LOG AND HOLD BOUND
+  // throttle after each clk edge, kept for the last 4,096 edges, and the longest HOLD that the core's
+  // copy may hold, from the THROTTLE_MASK writes seen on the bus
+  localparam int THROTTLE_LOG = 4096;
+  logic         throttle_log [THROTTLE_LOG];
+  longint       throttle_logged = -1;
+  int           hold_bound = 0;
+  int           hold_written = 0;
+  real          hold_written_ns = 0.0;
+
+  // the last THROTTLE_MASK write: its value, the hclk edge that ended its data phase, and the first
+  // and last clk edges at which the core's copy may take it (after that edge, within 32 clk cycles)
+  int           mask_writes = 0;
+  real          mask_write_ns = 0.0;
+  logic [31:0]  mask_write_value = '0;
+  int           mask_writes_placed = 0;
+  longint       mask_first_edge = 0;
+  longint       mask_last_edge = 0;
+  longint       slot_edge_next = -1;   // edge m of a write that the test places exactly, else -1
+  longint       mask_write_edge = -1;
+
   // PORT TIMING OF THE BATCH, for the cycle model (+cycle_trace)
   // The clk cycles of the sampler's offers and of every transfer on the three links, and the ready
   // levels that the sinks drive, from the edge that arms the batch on
@@ -371,14 +392,29 @@
     end
     core_reset_active = in_reset;
 
-    // throttle only follows an alarm
+    // throttle only follows an alarm, and holds for at most HOLD cycles after it
     if (riu_sensor_stim::alarm_level) begin
       alarm_quiet = 0;
     end else if (alarm_quiet < 1000) begin
       alarm_quiet++;
     end
-    if (monitors_on && throttle === 1'b1 && alarm_quiet > 6) begin
-      fail("throttle high with no alarm in the last six cycles");
+    if ($realtime > hold_written_ns + 300.0 * clk_period) begin
+      hold_bound = hold_written;
+    end
+    if (monitors_on && throttle === 1'b1 && alarm_quiet > 6 + hold_bound) begin
+      fail($sformatf("throttle high %0d cycles after the alarm's last high cycle, HOLD at most %0d", alarm_quiet,
+                     hold_bound));
+    end
+    throttle_log[cycle % THROTTLE_LOG] = throttle;
+    throttle_logged = cycle;
+
+    // transfer window of the last THROTTLE_MASK write
+    if (mask_writes_placed != mask_writes && $realtime > mask_write_ns) begin
+      mask_writes_placed = mask_writes;
+      mask_first_edge = cycle + 1;
+      mask_last_edge = cycle + 1;
+    end else if ($realtime <= mask_write_ns + 32.0 * clk_period) begin
+      mask_last_edge = cycle + 1;
     end
 
     // next sampler beat
@@ -448,7 +484,30 @@
   bit hresetn_seen = 1'b0;
   bit error_first = 1'b0;
 
+  bit mask_write_phase = 1'b0;
+
   always @(posedge hclk) begin : hclk_domain
+    // THROTTLE_MASK writes, at the edge that ends the data phase
+    if (hresetn && mask_write_phase && hready === 1'b1 && hresp === 1'b0) begin
+      mask_writes++;
+      mask_write_ns = $realtime;
+      mask_write_value = hwdata & THROTTLE_MASK_FIELDS;
+      mask_write_edge = slot_edge_next;
+      hold_written = int'(hwdata[15:8]);
+      hold_written_ns = $realtime;
+      if (hold_written > hold_bound) begin
+        hold_bound = hold_written;
+      end
+    end
+    if (!hresetn) begin
+      mask_write_phase = 1'b0;
+      hold_written = 0;
+      hold_written_ns = $realtime;
+    end else if (hready === 1'b1) begin
+      mask_write_phase = hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b1 && hsize === 3'd2 &&
+                         haddr === ADDR_THROTTLE_MASK;
+    end
+
     if (ahb_monitor_on) begin
       if (!hresetn_seen) begin
         if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
@@ -470,6 +529,190 @@
     hresetn_seen = hresetn;
   end
 
+  // THROTTLE AGAINST THE MODEL
+  // Checked after every clk edge while armed. The core's copy of the settings takes a THROTTLE_MASK
+  // write at one edge of its transfer window that the bench cannot see, so every edge of the window
+  // starts a candidate state of its own. A candidate whose throttle differs from the port is dropped,
+  // one that has not taken the write by the window's end too, and the run fails when none is left.
+  // A write that the test places at a known edge m starts one candidate, at m. The sensor stays
+  // enabled while the model is armed, and the window holds one write at a time.
+  bit            model_armed = 1'b0;
+  throttle_state model_states [$];
+  bit            model_taken [$];     // the candidate's copy holds the pending write
+  logic [1:0]    model_cases [$];     // the candidate took MASK under a high throttle, alarm low (0) or high (1)
+  bit            model_pending = 1'b0;
+  logic [31:0]   model_value = '0;
+  real           model_first_ns = 0.0;
+  real           model_last_ns = 0.0;
+  longint        model_edge = -1;     // known edge m of the pending write, or -1
+  int            model_writes_seen = 0;
+  logic          model_alarm = 1'b0;  // sensor alarm output after the last edge
+  longint        model_cycles = 0;
+  int            model_most = 0;
+  int            model_transfers = 0;
+  int            model_mask_low = 0;  // transfers that set MASK under a high throttle, in every candidate left
+  int            model_mask_high = 0;
+  int            model_placed = 0;    // writes at a known edge m
+  int            model_placed_low = 0;
+  int            model_placed_high = 0;
+
+  function automatic void model_arm(logic [31:0] settings);
+    throttle_state state;
+    state = '0;
+    state.mask = settings[0];
+    state.hold = settings[15:8];
+    model_states.delete();
+    model_taken.delete();
+    model_cases.delete();
+    model_states.push_back(state);
+    model_taken.push_back(1'b0);
+    model_cases.push_back(2'b00);
+    model_pending = 1'b0;
+    model_writes_seen = mask_writes;
+    model_alarm = riu_sensor_stim::alarm_level;
+    model_cycles = 0;
+    model_most = 1;
+    model_transfers = 0;
+    model_mask_low = 0;
+    model_mask_high = 0;
+    model_placed = 0;
+    model_placed_low = 0;
+    model_placed_high = 0;
+    model_armed = 1'b1;
+  endfunction
+
+  always @(posedge clk) begin : throttle_model
+    throttle_state next_states [$];
+    bit next_taken [$];
+    logic [1:0] next_cases [$];
+    throttle_state state;
+    throttle_state next;
+    logic [1:0] cases;
+    string expected;
+    bit stay;
+    bit take;
+    int same;
+    next_states.delete();
+    next_taken.delete();
+    next_cases.delete();
+    if (model_armed) begin
+      // throttle after the last edge
+      expected = "";
+      for (int index = model_states.size() - 1; index >= 0; index--) begin
+        expected = {expected, model_states[index].level ? "1" : "0"};
+        if (throttle !== model_states[index].level) begin
+          model_states.delete(index);
+          model_taken.delete(index);
+          model_cases.delete(index);
+        end
+      end
+      model_cycles++;
+      if (model_states.size() == 0) begin
+        fail($sformatf("throttle %b after clk edge %0d, the model gives %s (one level a candidate)", throttle, cycle,
+                       expected));
+        model_armed = 1'b0;
+      end
+    end
+
+    if (model_armed) begin
+      // a THROTTLE_MASK write whose data phase has ended
+      if (model_writes_seen != mask_writes && $realtime > mask_write_ns) begin
+        if (model_pending || model_writes_seen + 1 != mask_writes) begin
+          fail("bench: THROTTLE_MASK written again within the transfer window of the write before");
+        end
+        model_writes_seen = mask_writes;
+        model_pending = 1'b1;
+        model_value = mask_write_value;
+        model_first_ns = mask_write_ns;
+        model_last_ns = mask_write_ns + 32.0 * clk_period;
+        model_edge = mask_write_edge;
+        model_transfers++;
+        model_placed += int'(model_edge >= 0);
+      end
+
+      // the next edge, cycle + 1, with the copy kept or taking the write at it
+      if (model_pending && model_edge >= 0) begin
+        stay = cycle + 1 < model_edge;
+        take = cycle + 1 == model_edge;
+        if (take && !($realtime > model_first_ns && $realtime <= model_last_ns)) begin
+          fail($sformatf("bench: THROTTLE_MASK write placed at edge %0d, outside its transfer window", model_edge));
+        end
+      end else begin
+        stay = !model_pending || $realtime < model_last_ns;
+        take = model_pending && $realtime > model_first_ns && $realtime <= model_last_ns;
+      end
+      foreach (model_states[index]) begin
+        state = model_states[index];
+        if (!model_pending || model_taken[index]) begin
+          next_states.push_back(throttle_next(state, model_alarm, state.mask, state.hold, 1'b0));
+          next_taken.push_back(model_taken[index]);
+          next_cases.push_back(model_cases[index]);
+        end else begin
+          if (stay) begin
+            next_states.push_back(throttle_next(state, model_alarm, state.mask, state.hold, 1'b0));
+            next_taken.push_back(1'b0);
+            next_cases.push_back(model_cases[index]);
+          end
+          if (take) begin
+            next = throttle_next(state, model_alarm, model_value[0], model_value[15:8], 1'b0);
+            cases = model_cases[index];
+            if (next.mask && !state.mask && next.level) begin
+              cases[state.captured] = 1'b1;
+            end
+            next_states.push_back(next);
+            next_taken.push_back(1'b1);
+            next_cases.push_back(cases);
+          end
+        end
+      end
+
+      // candidates that have become equal; a case counts only where every history that merges has it
+      model_states.delete();
+      model_taken.delete();
+      model_cases.delete();
+      foreach (next_states[index]) begin
+        same = -1;
+        foreach (model_states[other]) begin
+          if (model_states[other] == next_states[index] && model_taken[other] == next_taken[index]) begin
+            same = other;
+          end
+        end
+        if (same < 0) begin
+          model_states.push_back(next_states[index]);
+          model_taken.push_back(next_taken[index]);
+          model_cases.push_back(next_cases[index]);
+        end else begin
+          model_cases[same] &= next_cases[index];
+        end
+      end
+      if (model_states.size() > model_most) begin
+        model_most = model_states.size();
+      end
+      if (model_states.size() == 0) begin
+        fail("no candidate of the throttle model took the THROTTLE_MASK write within its transfer window");
+        model_armed = 1'b0;
+      end
+
+      // the window ends: the write is in every candidate left
+      if (model_pending && !stay) begin
+        model_pending = 1'b0;
+        cases = 2'b11;
+        foreach (model_states[index]) begin
+          model_taken[index] = 1'b0;
+          cases &= model_cases[index];
+          model_cases[index] = 2'b00;
+        end
+        model_mask_low += int'(cases[0]);
+        model_mask_high += int'(cases[1]);
+        if (model_edge >= 0) begin
+          model_placed_low += int'(cases[0]);
+          model_placed_high += int'(cases[1]);
+        end
+      end
+    end
+    model_alarm = riu_sensor_stim::alarm_level;
+  end
+
   // INPUT DRIVERS
   // Only module processes change the design's inputs, because the simulator wakes no logic on a write from a class
   localparam int OP_ACCESS = 0;
@@ -481,6 +724,7 @@
   real         rst_n_rise_time = 0.0;
   real         hresetn_rise_time = 0.0;
   real         hresetn_fall_time = 0.0;
+  longint      hresetn_fall_cycle = 0;
   real         hclk_period = 2.007;
   int          bus_op = OP_ACCESS;
   bit          bus_write = 1'b0;
@@ -700,6 +944,7 @@
       if (fabric_reset_periods != 0) begin
         hresetn = 1'b0;
         hresetn_fall_time = $realtime;
+        hresetn_fall_cycle = cycle;
         repeat (fabric_reset_periods) @(negedge hclk);
       end
       hresetn = 1'b1;
@@ -724,6 +969,7 @@
   logic [63:0]  case_edge [0:2047];
   logic [127:0] case_uniq [0:2047];
   logic [31:0]  case_cycles [0:1];   // BATCH_CYCLES of the cycle model, and with the old found-key stall
+  logic [15:0]  throttle_case [0:4095];
 
   // TEST PROGRAM
   // A class, so that the simulator compiles every task once instead of at each call
@@ -841,7 +1087,7 @@
       reg_write(ADDR_THROTTLE_MASK, mask);
       reg_write(ADDR_IRQ_ENABLE, irq_enable);
       shadow_sensor_ctrl = sensor_ctrl & 32'h3F01;
-      shadow_mask = mask & 32'h1;
+      shadow_mask = mask & THROTTLE_MASK_FIELDS;
       irq_enable_shadow = int'(irq_enable & 32'h7);
       wait_clk(34);
     endtask
@@ -1350,8 +1596,9 @@
       riu_sensor_stim::alarm_level = level;
     endtask
 
-    // edges from the sensor output changing to throttle following it, or -1
-    task automatic throttle_delay(bit level, output int delay, input int limit = 12);
+    // edges from the sensor output changing to throttle following it, or -1; the limit covers a hold
+    // of HOLD 255
+    task automatic throttle_delay(bit level, output int delay, input int limit = 260);
       set_alarm(level);
       @(posedge clk);
       delay = -1;
@@ -1379,6 +1626,7 @@
       if (delay != 3) begin
         fail($sformatf("%s: throttle fell %0d cycles after the alarm, expected 3", what, delay));
       end
+      alarm_worst = (delay < 0) ? 99 : ((delay > alarm_worst) ? delay : alarm_worst);
     endtask
 
     task automatic expect_throttle_low(int cycles, string what);
@@ -1578,7 +1826,7 @@
                      2 * batch.edge_count, smp_first_cycle, smp_last_cycle));
       $display("FIGURE batch_cycles %0d", last_batch_cycles);
       $display("FIGURE scatter_ids_per_cycle %0.3f", rate);
-      $display("FIGURE alarm_cycles %0d", latency);
+      $display("FIGURE alarm_cycles %0d", alarm_worst);
       if (last_batch_cycles > 5400) begin
         fail($sformatf("BATCH_CYCLES %0d above the 5,400-cycle limit", last_batch_cycles));
       end
@@ -1969,7 +2217,7 @@
       reg_write(ADDR_SENSOR_CTRL, 32'hFFFF_FFFF);
       reg_check(ADDR_SENSOR_CTRL, 32'h3F01, "SENSOR_CTRL fields");
       reg_write(ADDR_THROTTLE_MASK, 32'hFFFF_FFFF);
-      reg_check(ADDR_THROTTLE_MASK, 32'h1, "THROTTLE_MASK width");
+      reg_check(ADDR_THROTTLE_MASK, THROTTLE_MASK_FIELDS, "THROTTLE_MASK width");
       reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
       reg_check(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE width");
       for (int round = 0; round < 4; round++) begin
@@ -1982,7 +2230,7 @@
         reg_check(ADDR_EDGE_COUNT, value & 32'h1FFF, "EDGE_COUNT random");
         reg_check(ADDR_SLICE_SHIFT, ~value & 32'h1F, "SLICE_SHIFT random");
         reg_check(ADDR_SENSOR_CTRL, (value ^ 32'h5A5A_5A5A) & 32'h3F01, "SENSOR_CTRL random");
-        reg_check(ADDR_THROTTLE_MASK, ~value & 32'h1, "THROTTLE_MASK random");
+        reg_check(ADDR_THROTTLE_MASK, ~value & THROTTLE_MASK_FIELDS, "THROTTLE_MASK random");
         reg_check(ADDR_IRQ_ENABLE, (value >> 3) & 32'h7, "IRQ_ENABLE random");
       end
       reg_write(ADDR_IRQ_ENABLE, 32'h0);
@@ -2332,6 +2580,665 @@
       $display("FIGURE alarm_cycles %0d", alarm_worst);
     endtask
 
+    // THROTTLE HOLD HELPERS
+    // Edges are numbered as in the throttle log: the sensor's alarm output changes after the edge that
+    // follows set_alarm
+    task automatic alarm_edge(bit level, output longint change);
+      set_alarm(level);
+      change = cycle + 1;
+    endtask
+
+    task automatic alarm_pulse(int high, output longint rise, output longint fall);
+      alarm_edge(1'b1, rise);
+      repeat (high - 1) @(negedge clk);
+      alarm_edge(1'b0, fall);
+    endtask
+
+    task automatic wait_logged(longint last);
+      while (throttle_logged < last) begin
+        @(negedge clk);
+      end
+    endtask
+
+    string origin_label = "n";
+
+    function automatic string edge_name(longint value, longint origin);
+      return (value >= origin) ? $sformatf("%s+%0d", origin_label, value - origin) :
+                                 $sformatf("%s-%0d", origin_label, origin - value);
+    endfunction
+
+    // throttle after every edge from first to last, named from the edge origin (n)
+    task automatic expect_levels(string what, longint origin, longint first, longint last, bit level);
+      wait_logged(last);
+      for (longint index = first; index <= last; index++) begin
+        if (throttle_log[index % THROTTLE_LOG] !== level) begin
+          fail($sformatf("%s: throttle %b after edge %s, expected %b from %s to %s", what,
+                         throttle_log[index % THROTTLE_LOG], edge_name(index, origin), level,
+                         edge_name(first, origin), edge_name(last, origin)));
+          return;
+        end
+      end
+    endtask
+
+    // a single change of throttle from level to its opposite between edges first and last
+    task automatic expect_one_change(string what, longint origin, longint first, longint last, bit level);
+      int changes;
+      wait_logged(last);
+      changes = 0;
+      for (longint index = first + 1; index <= last; index++) begin
+        if (throttle_log[index % THROTTLE_LOG] !== throttle_log[(index - 1) % THROTTLE_LOG]) begin
+          changes++;
+        end
+      end
+      if (throttle_log[first % THROTTLE_LOG] !== level || throttle_log[last % THROTTLE_LOG] !== !level ||
+          changes != 1) begin
+        fail($sformatf("%s: throttle %b after %s, %b after %s with %0d changes, expected one change from %b", what,
+                       throttle_log[first % THROTTLE_LOG], edge_name(first, origin),
+                       throttle_log[last % THROTTLE_LOG], edge_name(last, origin), changes, level));
+      end
+    endtask
+
+    // the alarm rose after edge rise and fell after edge fall: throttle rises after rise + 3 and falls
+    // after fall + 3 + HOLD, with no gap
+    task automatic expect_pulse(string what, longint rise, longint fall, int hold);
+      expect_levels({what, ", rise"}, rise, rise, rise + 2, 1'b0);
+      expect_levels(what, fall, rise + 3, fall + 2 + hold, 1'b1);
+      expect_levels({what, ", release"}, fall, fall + 3 + hold, fall + 8 + hold, 1'b0);
+    endtask
+
+    // edges after the alarm's fall to throttle falling, from the log
+    task automatic release_of(longint fall, int limit, output int fall_delay);
+      wait_logged(fall + limit);
+      fall_delay = -1;
+      for (int delay = 0; delay <= limit; delay++) begin
+        if (fall_delay < 0 && throttle_log[(fall + delay) % THROTTLE_LOG] === 1'b0) begin
+          fall_delay = delay;
+        end
+      end
+    endtask
+
+    // THROTTLE_MASK with HOLD, MASK and noise in the other bits; it reads back at once
+    task automatic write_hold(int hold, bit mask = 1'b0, bit settle = 1'b1, bit at_edge = 1'b0);
+      logic [31:0] value;
+      value = (test_random.next32() & ~THROTTLE_MASK_FIELDS) | {16'h0, 8'(hold), 7'h0, mask};
+      reg_write(ADDR_THROTTLE_MASK, value, at_edge);
+      shadow_mask = value & THROTTLE_MASK_FIELDS;
+      reg_check(ADDR_THROTTLE_MASK, shadow_mask, $sformatf("THROTTLE_MASK right after a write of %h", value));
+      if (settle) begin
+        wait_clk(34);
+      end
+    endtask
+
+    // THROTTLE_MASK written in the first hclk cycle after a reset ends, its HOLD then seen at throttle.
+    // The caller is at that falling hclk edge.
+    task automatic hold_after_reset(string what, int hold, bit enable_sensor);
+      longint rise;
+      longint fall;
+      write_hold(hold, 1'b0, 1'b0, 1'b1);
+      if (enable_sensor) begin
+        reg_write(ADDR_SENSOR_CTRL, 32'h0000_0001);
+        shadow_sensor_ctrl = 32'h0000_0001;
+      end
+      wait_clk(40);
+      alarm_pulse(3, rise, fall);
+      expect_pulse($sformatf("%s: HOLD %0d written in the first hclk cycle", what, hold), rise, fall, hold);
+    endtask
+
+    // EDGE m OF A SETTINGS TRANSFER
+    // The bench sees only the window of 32 clk cycles in which the core's copy takes a THROTTLE_MASK
+    // write, but m lies at the same distance from every write that begins at the same phase of the
+    // two clocks, that is, a whole number of their common periods apart. A reference write sets MASK
+    // under an alarm high for long, where throttle falls exactly after edge m + 2 (Requests that
+    // meet), and gives m for the writes of the later slots.
+    real    common_ns = 0.0;        // common period of clk and hclk
+    longint common_edges = 0;       // clk edges in it
+    real    slot_origin_ns = 0.0;   // falling hclk edge that began the reference write
+    longint slot_origin_edge = 0;   // its edge m
+    longint slot_used = 0;
+
+    task automatic common_period();
+      longint clk_ps;
+      longint hclk_ps;
+      longint a;
+      longint b;
+      longint r;
+      clk_ps = 2 * longint'($rtoi(clk_period * 500.0 + 0.5));
+      hclk_ps = longint'($rtoi(hclk_high * 1000.0 + 0.5)) + longint'($rtoi(hclk_low * 1000.0 + 0.5));
+      a = clk_ps;
+      b = hclk_ps;
+      while (b != 0) begin
+        r = a % b;
+        a = b;
+        b = r;
+      end
+      common_edges = hclk_ps / a;
+      common_ns = real'(common_edges * clk_ps) / 1000.0;
+    endtask
+
+    // the next free slot that begins at least lead clk cycles from now: its number, its falling hclk
+    // edge and edge m; plan_slot takes it
+    function automatic longint peek_slot(int lead, output real start, output longint m);
+      longint count;
+      count = longint'($rtoi(($realtime + real'(lead) * clk_period - slot_origin_ns) / common_ns)) + 1;
+      if (count <= slot_used) begin
+        count = slot_used + 1;
+      end
+      start = slot_origin_ns + real'(count) * common_ns;
+      m = slot_origin_edge + count * common_edges;
+      return count;
+    endfunction
+
+    task automatic plan_slot(int lead, output real start, output longint m);
+      slot_used = peek_slot(lead, start, m);
+    endtask
+
+    // THROTTLE_MASK written from the falling hclk edge at start; the random run's model takes it at m
+    task automatic write_in_slot(real start, int hold, bit mask, longint m);
+      wait_until_time(start - 0.5 * hclk_period);
+      @(negedge hclk);
+      if ($realtime < start - 0.0005 || $realtime > start + 0.0005) begin
+        fail($sformatf("bench: slot write at %0.3f ns, planned at %0.3f ns", $realtime, start));
+      end
+      slot_edge_next = m;
+      write_hold(hold, mask, 1'b0, 1'b1);
+      slot_edge_next = -1;
+    endtask
+
+    // the reference write, with MASK clear in the core's copy and the sensor enabled; MASK is clear
+    // again and the alarm low at the end
+    task automatic slot_reference(int hold);
+      longint rise;
+      longint first;
+      longint last;
+      int fall_delay;
+      write_hold(hold);
+      common_period();
+      alarm_edge(1'b1, rise);
+      wait_clk(12);
+      @(negedge hclk);
+      slot_origin_ns = $realtime;
+      slot_used = 0;
+      write_hold(hold, 1'b1, 1'b0, 1'b1);
+      wait_clk(40);
+      first = mask_first_edge;
+      last = mask_last_edge;
+      expect_one_change("MASK set under a high alarm (reference)", first, first, last + 2, 1'b1);
+      release_of(first, int'(last + 2 - first), fall_delay);
+      slot_origin_edge = first + fall_delay - 2;
+      expect_levels("MASK set under a high alarm (reference)", slot_origin_edge, rise + 3, slot_origin_edge + 1, 1'b1);
+      note($sformatf("reference write: edge m %0d clk edges into its window of %0d, slots every %0.3f ns",
+                     slot_origin_edge - first, last - first + 1, common_ns));
+      set_alarm(1'b0);
+      wait_clk(8);
+      write_hold(hold);
+    endtask
+
+    // the sensor's alarm output changes after edge change
+    task automatic alarm_after(longint change, bit level);
+      @(negedge clk);
+      if (cycle >= change) begin
+        fail($sformatf("bench: alarm change after edge %0d planned at edge %0d", change, cycle));
+      end
+      while (cycle < change - 1) begin
+        @(negedge clk);
+      end
+      riu_sensor_stim::alarm_level = level;
+    endtask
+
+    // throttle at level from edge m + first to m + change - 1, then at the other level to m + last
+    task automatic expect_change_at(string what, longint m, int first, int change, int last, bit level);
+      origin_label = "m";
+      expect_levels(what, m, m + first, m + change - 1, level);
+      expect_levels(what, m, m + change, m + last, !level);
+      origin_label = "n";
+    endtask
+
+    // the write of a slot is in the window that the bench sees
+    task automatic check_slot_window(string what, longint m);
+      if (m < mask_first_edge || m > mask_last_edge) begin
+        fail($sformatf("bench: %s: edge m %0d of the slot outside the write's window %0d to %0d", what, m,
+                       mask_first_edge, mask_last_edge));
+      end
+    endtask
+
+    // one timed write, with the alarm changes planned from its edge m: each entry of changes is an
+    // edge from m and the level that the alarm takes after it
+    task automatic slot_case(string what, int hold, bit mask, int changes [$], bit levels [$], output longint m);
+      real start;
+      plan_slot(100, start, m);
+      fork
+        write_in_slot(start, hold, mask, m);
+        begin
+          foreach (changes[index]) begin
+            alarm_after(m + changes[index], levels[index]);
+          end
+        end
+      join
+      check_slot_window(what, m);
+    endtask
+
+    // the reference model's trace of throttle, run through the bench's own model
+    task automatic check_throttle_trace();
+      throttle_state state;
+      logic [15:0] word;
+      int high;
+      $readmemh("tests/cases/bench/throttle_hold/throttle.hex", throttle_case);
+      state = '0;
+      high = 0;
+      for (int index = 0; index < $size(throttle_case); index++) begin
+        word = throttle_case[index];
+        if ($isunknown(word)) begin
+          fail($sformatf("bench: throttle.hex ends at line %0d, expected %0d lines", index, $size(throttle_case)));
+          return;
+        end
+        state = throttle_next(state, word[11], word[10], word[9:2], word[12]);
+        if (word[1] !== 1'b0 || state.level !== word[0]) begin
+          fail($sformatf("throttle model against the reference model's trace at edge %0d: %b, expected %0d", index,
+                         state.level, word[1:0]));
+          return;
+        end
+        high += int'(state.level);
+      end
+      note($sformatf("throttle trace of the reference model: %0d edges, %0d high, all equal", $size(throttle_case),
+                     high));
+    endtask
+
+    // THROTTLE HOLD
+    // Each case of the interface's hold table. HOLD changes only between cases unless a case writes it.
+    task automatic test_throttle_hold();
+      longint rise;
+      longint fall;
+      longint again;
+      longint last_fall;
+      longint first;
+      longint last;
+      longint m;
+      int fall_delay;
+      int hold_old;
+      int hold_new;
+      int used_old;
+      int used_new;
+      bit allow_old;
+      bit allow_new;
+      logic [31:0] data;
+      int hold_walk [11] = '{1, 2, 4, 8, 16, 32, 64, 128, 165, 90, 3};
+      check_throttle_trace();
+      power_on();
+      traffic(0, 1'b1, 100, 100, 0);
+      write_settings({18'h0, 6'h2A, 7'h0, 1'b1}, 32'h0, 32'h0);
+
+      // HOLD 0: release 1.0.1, a one-cycle alarm gives one cycle
+      alarm_pulse(12, rise, fall);
+      expect_pulse("HOLD 0", rise, fall, 0);
+      wait_clk(6);
+      alarm_pulse(1, rise, fall);
+      expect_pulse("HOLD 0, one-cycle alarm", rise, fall, 0);
+      wait_clk(6);
+
+      // every bit of HOLD written, read back and seen at throttle (design review T4)
+      foreach (hold_walk[index]) begin
+        write_hold(hold_walk[index]);
+        alarm_pulse(test_random.range(1, 6), rise, fall);
+        expect_pulse($sformatf("HOLD %0d", hold_walk[index]), rise, fall, hold_walk[index]);
+        wait_clk(4);
+      end
+
+      // HOLD 255: the release figure
+      write_hold(255);
+      alarm_edge(1'b1, rise);
+      repeat (5) @(negedge clk);
+      throttle_delay(1'b0, fall_delay);
+      fall = cycle - fall_delay;
+      $display("FIGURE throttle_release_cycles %0d", fall_delay);
+      if (fall_delay != 258) begin
+        fail($sformatf("throttle fell %0d cycles after the alarm with HOLD 255, expected 258 (-1 is later than 260)",
+                       fall_delay));
+      end
+      expect_pulse("HOLD 255", rise, fall, 255);
+
+      // the alarm returns after a low time of 1 to HOLD + 3 (design review T1): no gap up to HOLD,
+      // then low after edges n + 3 + HOLD to r + 2
+      write_hold(4);
+      for (int gap = 1; gap <= 7; gap++) begin
+        alarm_pulse(6, rise, fall);
+        repeat (gap - 1) @(negedge clk);
+        alarm_pulse(5, again, last_fall);
+        if (again != fall + gap) begin
+          fail($sformatf("bench: the alarm returned after n+%0d, meant n+%0d", again - fall, gap));
+        end
+        if (gap <= 4) begin
+          expect_levels($sformatf("HOLD 4, alarm low for %0d cycles", gap), fall, rise + 3, last_fall + 6, 1'b1);
+        end else begin
+          expect_levels($sformatf("HOLD 4, alarm low for %0d cycles", gap), fall, rise + 3, fall + 6, 1'b1);
+          expect_levels($sformatf("HOLD 4, alarm low for %0d cycles, gap", gap), fall, fall + 7, again + 2, 1'b0);
+          expect_levels($sformatf("HOLD 4, alarm low for %0d cycles, return", gap), fall, again + 3, last_fall + 6,
+                        1'b1);
+        end
+        expect_levels($sformatf("HOLD 4, alarm low for %0d cycles, next release", gap), last_fall, last_fall + 7,
+                      last_fall + 12, 1'b0);
+        wait_clk(8);
+      end
+
+      // MASK ROWS AT A KNOWN EDGE m
+      // m is the edge at which the core's copy changes, the alarm's changes are planned from it
+      slot_reference(200);
+
+      // set during a hold, the alarm low in the capture flop at edge m: low after m + 1
+      slot_case("MASK set during a hold, alarm low", 200, 1'b1, '{-50, -20}, '{1'b1, 1'b0}, m);
+      expect_change_at("MASK set during a hold, alarm low", m, -15, 1, 250, 1'b1);
+      // cleared with the alarm low: the ended hold does not resume; the next alarm holds again
+      slot_case("MASK cleared with the alarm low", 200, 1'b0, '{100, 110}, '{1'b1, 1'b0}, m);
+      expect_change_at("MASK cleared with the alarm low", m, -30, 103, 312, 1'b0);
+      expect_levels("MASK cleared with the alarm low, release", m, m + 313, m + 320, 1'b0);
+
+      // set as the mask stage takes the fall (n = m - 2): the capture flop holds the alarm low at m
+      slot_case("MASK set at edge n + 2", 200, 1'b1, '{-50, -2}, '{1'b1, 1'b0}, m);
+      expect_change_at("MASK set at edge n + 2", m, -45, 1, 250, 1'b1);
+      // cleared with the alarm rising after edge m: high 3 cycles after the rise
+      slot_case("MASK cleared, alarm rising after m", 200, 1'b0, '{0, 10}, '{1'b1, 1'b0}, m);
+      expect_change_at("MASK cleared, alarm rising after m", m, -30, 3, 212, 1'b0);
+      expect_levels("MASK cleared, alarm rising after m, release", m, m + 213, m + 220, 1'b0);
+
+      // set one edge earlier (n = m - 1): the capture flop holds the alarm high at m, low after m + 2
+      slot_case("MASK set at edge n + 1", 200, 1'b1, '{-50, -1}, '{1'b1, 1'b0}, m);
+      expect_change_at("MASK set at edge n + 1", m, -45, 2, 250, 1'b1);
+      // cleared with the alarm rising after edge m - 1: high after m + 2, 3 cycles after the rise
+      slot_case("MASK cleared, alarm rising after m - 1", 200, 1'b0, '{-1, 10}, '{1'b1, 1'b0}, m);
+      expect_change_at("MASK cleared, alarm rising after m - 1", m, -30, 2, 212, 1'b0);
+      expect_levels("MASK cleared, alarm rising after m - 1, release", m, m + 213, m + 220, 1'b0);
+
+      // set during a hold in which the alarm rose again, high in the capture flop at m: low after m + 2
+      slot_case("MASK set during a hold, alarm high", 200, 1'b1, '{-60, -40, -20}, '{1'b1, 1'b0, 1'b1}, m);
+      expect_change_at("MASK set during a hold, alarm high", m, -57, 2, 250, 1'b1);
+      // cleared after the hold that it ended, the alarm high at m: high after m + 2, then a hold
+      slot_case("MASK cleared after a hold, alarm high", 200, 1'b0, '{10}, '{1'b0}, m);
+      expect_change_at("MASK cleared after a hold, alarm high", m, -30, 2, 212, 1'b0);
+      expect_levels("MASK cleared after a hold, alarm high, release", m, m + 213, m + 220, 1'b0);
+
+      // the alarm rises again after edge m - 1, so the capture flop holds it low at m: low after m + 1
+      slot_case("MASK set during a hold, alarm rising after m - 1", 200, 1'b1, '{-60, -40, -1}, '{1'b1, 1'b0, 1'b1},
+                m);
+      expect_change_at("MASK set during a hold, alarm rising after m - 1", m, -57, 1, 250, 1'b1);
+      // cleared as the capture flop takes the alarm's fall at edge m: no rise and no hold
+      slot_case("MASK cleared, alarm falling after m - 1", 200, 1'b0, '{-1}, '{1'b0}, m);
+      expect_levels("MASK cleared, alarm falling after m - 1", m, m - 30, m + 250, 1'b0);
+
+      // the alarm rises again after edge m - 2, high in the capture flop at m: low after m + 2
+      slot_case("MASK set during a hold, alarm rising after m - 2", 200, 1'b1, '{-60, -40, -2, 30},
+                '{1'b1, 1'b0, 1'b1, 1'b0}, m);
+      expect_change_at("MASK set during a hold, alarm rising after m - 2", m, -57, 2, 250, 1'b1);
+      write_hold(200);
+
+      // HOLD written during a hold: the running hold keeps its count, the next fall takes the new value
+      write_hold(100);
+      alarm_pulse(4, rise, fall);
+      wait_clk(5);
+      write_hold(20, 1'b0, 1'b0);
+      expect_pulse("HOLD 100, then 20 written during the hold", rise, fall, 100);
+      wait_clk(8);
+      alarm_pulse(4, rise, fall);
+      expect_pulse("HOLD 20 after a write during a hold", rise, fall, 20);
+      wait_clk(8);
+      alarm_pulse(3, rise, fall);
+      wait_clk(2);
+      write_hold(150, 1'b0, 1'b0);
+      expect_pulse("HOLD 20, then 150 written during the hold", rise, fall, 20);
+      wait_clk(40);
+      alarm_pulse(3, rise, fall);
+      expect_pulse("HOLD 150 after a write during a hold", rise, fall, 150);
+      wait_clk(8);
+
+      // HOLD 0 written during a hold: the hold runs to its end, then release 1.0.1
+      write_hold(100);
+      alarm_pulse(4, rise, fall);
+      wait_clk(5);
+      write_hold(0, 1'b0, 1'b0);
+      expect_pulse("HOLD 100, then 0 written during the hold", rise, fall, 100);
+      wait_clk(8);
+      alarm_pulse(4, rise, fall);
+      expect_pulse("HOLD 0 after a write during a hold", rise, fall, 0);
+      wait_clk(8);
+
+      // a settings transfer meeting the fall: the copy taken at edge n + 1 or before is used, whole.
+      // The copy changes at an edge of the write's window that the bench cannot see, so either value
+      // is taken where the window allows it, and no mix of the bits of 0x0F and 0xF0.
+      hold_old = 8'h0F;
+      hold_new = 8'hF0;
+      used_old = 0;
+      used_new = 0;
+      write_hold(hold_old);
+      for (int offset = 0; offset < 16; offset++) begin
+        alarm_edge(1'b1, rise);
+        wait_clk(3);
+        fork
+          begin
+            repeat (offset) @(negedge clk);
+            alarm_edge(1'b0, fall);
+          end
+          begin
+            @(negedge hclk);
+            reg_write(ADDR_THROTTLE_MASK, {16'h0, 8'(hold_new), 8'h0}, 1'b1);
+            shadow_mask = {16'h0, 8'(hold_new), 8'h0};
+          end
+        join
+        wait_clk(40);
+        first = mask_first_edge;
+        last = mask_last_edge;
+        allow_old = last >= fall + 2;
+        allow_new = first <= fall + 1;
+        release_of(fall, 260, fall_delay);
+        if (fall_delay == 3 + hold_old && allow_old) begin
+          used_old++;
+        end else if (fall_delay == 3 + hold_new && allow_new) begin
+          used_new++;
+        end else begin
+          fail($sformatf("HOLD %0d written at the fall, copy changing at %s to %s: throttle fell after n+%0d, allowed %s%s",
+                         hold_new, edge_name(first, fall), edge_name(last, fall), fall_delay,
+                         allow_old ? $sformatf("n+%0d ", 3 + hold_old) : "",
+                         allow_new ? $sformatf("n+%0d", 3 + hold_new) : ""));
+        end
+        expect_levels($sformatf("HOLD written at the fall, offset %0d", offset), fall, rise + 3,
+                      fall + fall_delay - 1, 1'b1);
+        expect_levels($sformatf("HOLD written at the fall, offset %0d, release", offset), fall, fall + fall_delay,
+                      fall + fall_delay + 4, 1'b0);
+        hold_new = hold_old;
+        hold_old = int'(shadow_mask[15:8]);
+        wait_clk(4);
+      end
+      note($sformatf("settings transfer at the fall: the old HOLD used %0d times, the new %0d times", used_old,
+                     used_new));
+      if (used_old == 0 || used_new == 0) begin
+        fail("bench: the transfers at the fall did not meet both sides of edge n + 2");
+      end
+
+      // the same at a known edge m: the new HOLD when m = n + 1, the old one when m = n + 2
+      write_hold(8'h0F);
+      slot_case("HOLD 0x0F, then 0xF0 reaching the copy at edge n + 1", 8'hF0, 1'b0, '{-20, -1}, '{1'b1, 1'b0}, m);
+      expect_change_at("HOLD 0x0F, then 0xF0 reaching the copy at edge n + 1", m, -17, 242, 260, 1'b1);
+      slot_case("HOLD 0xF0, then 0x0F reaching the copy at edge n + 2", 8'h0F, 1'b0, '{-20, -2}, '{1'b1, 1'b0}, m);
+      expect_change_at("HOLD 0xF0, then 0x0F reaching the copy at edge n + 2", m, -17, 241, 260, 1'b1);
+      alarm_pulse(3, rise, fall);
+      expect_pulse("HOLD 0x0F after a transfer at edge n + 2", rise, fall, 8'h0F);
+      wait_clk(8);
+
+      // core data reset alone during a hold: the hold runs to its end, also when that is in the reset
+      write_hold(100);
+      alarm_pulse(5, rise, fall);
+      wait_clk(10);
+      core_reset(8);
+      expect_pulse("rst_n during a hold", rise, fall, 100);
+      alarm_pulse(5, rise, fall);
+      wait_clk(90);
+      core_reset(30);
+      expect_pulse("rst_n at the end of a hold", rise, fall, 100);
+      @(negedge hclk);
+      if ($realtime > rst_n_rise_time + hclk_period) begin
+        fail("bench: THROTTLE_MASK write later than the first hclk cycle after rst_n rose");
+      end
+      hold_after_reset("after rst_n", 33, 1'b0);
+      wait_clk(40);
+
+      // fabric reset during a hold: throttle low within 4 clk cycles, HOLD and MASK read 0
+      write_hold(200);
+      alarm_pulse(5, rise, fall);
+      wait_clk(20);
+      fork
+        fabric_reset(4);
+        begin
+          wait_hclk(2);
+          wait_until_time(hresetn_fall_time + 4.0 * clk_period);
+          first = cycle;
+        end
+      join
+      forget_fabric_registers();
+      reg_read(ADDR_THROTTLE_MASK, data, 1'b1);
+      if (data !== 32'h0) begin
+        fail($sformatf("THROTTLE_MASK %h in the first hclk cycle after hresetn, expected 0", data));
+      end
+      expect_levels("hresetn during a hold", fall, rise + 3, hresetn_fall_cycle, 1'b1);
+      expect_levels("hresetn during a hold", fall, first, fall + 260, 1'b0);
+      fabric_reset(4);
+      hold_after_reset("after hresetn", 77, 1'b1);
+      wait_clk(90);
+
+      // both resets during a hold
+      alarm_pulse(5, rise, fall);
+      wait_clk(20);
+      fork
+        core_reset(8);
+        fabric_reset(6);
+        begin
+          wait_hclk(2);
+          wait_until_time(hresetn_fall_time + 4.0 * clk_period);
+          first = cycle;
+        end
+      join
+      forget_fabric_registers();
+      expect_levels("both resets during a hold", fall, rise + 3, hresetn_fall_cycle, 1'b1);
+      expect_levels("both resets during a hold", fall, first, fall + 200, 1'b0);
+      reg_check(ADDR_THROTTLE_MASK, 32'h0, "THROTTLE_MASK after both resets");
+      fork
+        core_reset(8);
+        fabric_reset(6);
+      join
+      forget_fabric_registers();
+      hold_after_reset("after both resets", 9, 1'b1);
+      wait_clk(20);
+      write_hold(0);
+    endtask
+
+    // THROTTLE AGAINST THE MODEL, RANDOM
+    // The alarm, HOLD and MASK change at random, with low times around HOLD and writes around the
+    // alarm's edges; the model checks throttle after every edge. A write in each slot that comes
+    // near reaches the copy at a known edge m, and in turn sets MASK with the alarm low in the capture
+    // flop at m (a hold), clears it, sets it with the alarm high, and clears it; the alarm's fall is
+    // placed from 3 edges after m to 12 before it.
+    task automatic test_throttle_random();
+      longint end_cycle;
+      longint next_write;
+      longint rise;
+      longint fall;
+      longint m;
+      real start;
+      int hold;
+      int high;
+      int low;
+      int offset;
+      int ahead;
+      int slots;
+      int falls;
+      bit write;
+      bit slot;
+      bit mask;
+      logic [31:0] value;
+      int hold_choice [8] = '{0, 1, 2, 3, 4, 7, 12, 30};
+      power_on();
+      traffic(0, 1'b1, 100, 100, 0);
+      write_settings({18'h0, 6'h15, 7'h0, 1'b1}, 32'h0, 32'h0);
+      slot_reference(0);
+      model_arm(32'h0);
+      end_cycle = cycle + 20000;
+      next_write = cycle;
+      slots = 0;
+      falls = 0;
+      while (cycle < end_cycle && model_armed) begin
+        hold = int'(shadow_mask[15:8]);
+        high = test_random.chance(40) ? test_random.range(1, 3) : test_random.range(4, 30);
+        case (test_random.below(6))
+          0: low = test_random.range(1, 3);
+          1: low = hold - 1;
+          2: low = hold;
+          3: low = hold + 1;
+          4: low = hold + test_random.range(2, 6);
+          default: low = test_random.range(1, 60);
+        endcase
+        low = (low < 1) ? 1 : low;
+        void'(peek_slot(0, start, m));
+        slot = cycle >= next_write && m - cycle >= 70 && m - cycle <= 200;
+        write = slot || (cycle >= next_write && test_random.chance(40));
+        if (write) begin
+          hold = test_random.chance(15) ? int'(test_random.below(256)) : hold_choice[test_random.below(8)];
+          mask = slot ? (slots % 2 == 0) : test_random.chance(12);
+          value = {16'(test_random.next32()), 8'(hold), 7'(test_random.next32()), mask};
+          offset = test_random.range(0, high + low);
+          // a write that the next slot's window would meet waits for the slot instead
+          if (!slot && real'(offset + high + low + 40) * clk_period > start - $realtime) begin
+            write = 1'b0;
+          end
+        end
+        if (slot) begin
+          plan_slot(0, start, m);
+          case (slots % 4)
+            0: ahead = test_random.range(2, (shadow_mask[15:8] < 10) ? 2 + int'(shadow_mask[15:8]) : 12);
+            2: begin
+              // the alarm high in the capture flop at m - 1 and m, so throttle is high after m
+              ahead = test_random.range(-3, 1);
+              high = (high < 6) ? 6 : high;
+            end
+            default: ahead = test_random.range(-3, 12);
+          endcase
+          slots++;
+        end
+        fork
+          begin
+            if (slot) begin
+              alarm_after(m - ahead - high, 1'b1);
+              alarm_after(m - ahead, 1'b0);
+            end else begin
+              alarm_pulse(high, rise, fall);
+            end
+            repeat (low - 1) @(negedge clk);
+          end
+          begin
+            if (slot) begin
+              write_in_slot(start, hold, mask, m);
+            end else if (write) begin
+              repeat (offset) @(negedge clk);
+              reg_write(ADDR_THROTTLE_MASK, value);
+              shadow_mask = value & THROTTLE_MASK_FIELDS;
+            end
+          end
+        join
+        if (write) begin
+          next_write = cycle + 34;
+        end
+        falls++;
+      end
+      set_alarm(1'b0);
+      wait_clk(300);
+      if (model_armed) begin
+        note($sformatf("throttle model: %0d edges checked, %0d alarm falls, %0d THROTTLE_MASK transfers, at most %0d candidates, MASK set under a high throttle with the alarm low %0d and high %0d times",
+                       model_cycles, falls, model_transfers, model_most, model_mask_low, model_mask_high));
+        note($sformatf("throttle model: %0d writes at a known edge m, MASK set there under a high throttle with the alarm low %0d and high %0d times",
+                       model_placed, model_placed_low, model_placed_high));
+        if (model_transfers < 60 || model_placed < 5 || model_placed_low == 0 || model_placed_high == 0) begin
+          fail($sformatf("bench: the random run made %0d transfers, %0d at a known edge, of which %0d set MASK under a high throttle with the alarm low and %0d with it high",
+                         model_transfers, model_placed, model_placed_low, model_placed_high));
+        end
+      end
+      model_armed = 1'b0;
+    endtask
+
     // CORE DATA RESET ALONE
     // the reset falls with a sampler beat offered, or with an output beat waiting for ready
     task automatic hold_beat(int phase);
@@ -2438,6 +3345,12 @@
       wait_drained(batch, 40000);
       check_end(batch);
 
+      // THROTTLE_MASK with HOLD in the first hclk cycle after a core reset reaches the core
+      core_reset(8);
+      @(negedge hclk);
+      hold_after_reset("after a core reset", 41, 1'b0);
+      write_hold(0);
+
       reset_in_probes();
     endtask
 
@@ -2551,6 +3464,12 @@
       reg_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a refused start");
       traffic(0, 1'b1, 100, 100, 0);
       run_batch(random_batch("after_fabric_reset", 501, 7, 400));
+
+      // THROTTLE_MASK with HOLD in the first cycle after a fabric reset reaches the core
+      fabric_reset(4);
+      forget_fabric_registers();
+      hold_after_reset("after a fabric reset", 57, 1'b1);
+      write_hold(0);
     endtask
 
     // BOTH RESETS
@@ -2593,6 +3512,15 @@
         run_batch(random_batch($sformatf("after_both_%0d", phase), 9 + 2 * phase, 28 - 14 * phase, 15));
       end
       run_batch(random_batch("after_both_large", 2047, 11, 900));
+
+      // THROTTLE_MASK with HOLD in the first cycle after both resets reaches the core
+      fork
+        core_reset(8);
+        fabric_reset(6);
+      join
+      forget_fabric_registers();
+      hold_after_reset("after both resets", 23, 1'b1);
+      write_hold(0);
     endtask
 
     // RESET SWEEP
@@ -2643,7 +3571,7 @@
       logic [31:0] value;
       value = test_random.next32();
       riu_sensor_stim::code_value = value[31:24];
-      write_settings({18'h0, value[13:8], 7'h0, value[0]}, 32'(value[1]), 32'(value[4:2]));
+      write_settings({18'h0, value[13:8], 7'h0, value[0]}, {16'h0, value[23:16], 7'h0, value[1]}, 32'(value[4:2]));
     endtask
 
     // SENSOR_CODE shows the trim that reached the sensor pins
@@ -3057,6 +3985,8 @@
         "cycles": test_cycles();
         "spill_found": test_spill_found();
         "route_full": test_route_full();
+        "throttle_hold": test_throttle_hold();
+        "throttle_random": test_throttle_random();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
@@ -3093,6 +4023,8 @@
       "cycles": return 300000.0;
       "spill_found": return 40000.0;
       "route_full": return 40000.0;
+      "throttle_hold": return 100000.0;
+      "throttle_random": return 70000.0;
       default: return 150000.0;
     endcase
   endfunction
diff -ru a/tb/riu_tb_pkg.sv b/tb/riu_tb_pkg.sv
--- a/tb/riu_tb_pkg.sv
+++ b/tb/riu_tb_pkg.sv
@@ -36,6 +36,9 @@
   localparam int LIST_DEPTH   = 1024;
   localparam int MAX_EDGES    = 4096;
 
+  // writable fields of THROTTLE_MASK: HOLD and MASK
+  localparam logic [31:0] THROTTLE_MASK_FIELDS = 32'h0000_FF01;
+
   localparam logic [15:0] LOCAL_NONE = 16'hFFFF;
   localparam logic [31:0] WORD_EMPTY = 32'hFFFF_FFFF;
 
@@ -317,6 +320,42 @@
     endfunction
   endclass
 
+  // THROTTLE MODEL
+  // The alarm path one clk edge at a time, as the reference model gives it: the state after an edge
+  // from the state after the one before, the capture flop's alarm, the core's copies of MASK and HOLD,
+  // and the core control reset at that edge. Every case of the hold table gives one level.
+  typedef struct packed {
+    logic       captured;
+    logic       unmasked;   // mask stage
+    logic [7:0] count;      // hold cycles left
+    logic       mask;       // core copy of MASK
+    logic [7:0] hold;       // core copy of HOLD
+    logic       level;      // throttle
+  } throttle_state;
+
+  function automatic throttle_state throttle_next(throttle_state last, logic captured, logic mask, logic [7:0] hold,
+                                                  logic reset);
+    throttle_state next;
+    next = '0;
+    if (reset) begin
+      return next;
+    end
+    // MASK in the copy stops the hold at the next edge, the mask stage one edge later
+    next.level = last.unmasked || (last.count != 8'd0 && !last.mask);
+    if (last.mask) begin
+      next.count = 8'd0;
+    end else if (last.unmasked) begin
+      next.count = last.hold;
+    end else if (last.count != 8'd0) begin
+      next.count = last.count - 8'd1;
+    end
+    next.unmasked = last.captured && !last.mask;
+    next.captured = captured;
+    next.mask = mask;
+    next.hold = hold;
+    return next;
+  endfunction
+
   // STIMULUS BUILDERS
 
   // edges over a pool of IDs, each ID used at least once when the batch is long enough
