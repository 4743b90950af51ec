// Directed test of the slice's dedup loop at its ports, for the design review's rows M1 to M4:
// the same key in successive cycles over an earlier batch's entries, a key displaced into the next
// set just after that set's first key, and a key behind a slow-path stall. An own scoreboard judges
// every relabel response, the unique list, unique_count, the error flags and the credits.
module riu_slice_dedup_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          DEPTH       = 16;
  localparam logic [1:0]  START       = 2'd0;
  localparam logic [1:0]  SCATTER_END = 2'd1;
  localparam logic [1:0]  RELABEL     = 2'd2;
  localparam logic [1:0]  UNIQUE      = 2'd3;
  localparam int          FILL_FIRST_SET = 384;   // sets 384 to 479 take filler keys only
  localparam int          FILL_SETS      = 96;

  // SLICE PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   scan_out;
  logic [3:0]   key_valid = 4'd0;
  logic [111:0] key_data = '0;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_code = START;
  logic [11:0]  base = 12'd0;
  logic         ulist_pull = 1'b0;
  logic [1:0]   credit;
  logic [1:0]   resp_valid;
  logic [31:0]  resp_id;
  logic         ulist_valid;
  logic [111:0] ulist_data;
  logic         busy;
  logic [10:0]  unique_count;
  logic         err_table;
  logic         err_list;

  riu_slice #(
    .INGRESS_DEPTH (DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .cmd_valid    (cmd_valid),
    .cmd_code     (cmd_code),
    .base         (base),
    .ulist_pull   (ulist_pull),
    .credit       (credit),
    .resp_valid   (resp_valid),
    .resp_id      (resp_id),
    .ulist_valid  (ulist_valid),
    .ulist_data   (ulist_data),
    .busy         (busy),
    .unique_count (unique_count),
    .err_table    (err_table),
    .err_list     (err_list)
  );

  always #0.5 clk = !clk;

  // KEYS
  // At the top an ID's slice is id[S+1:S] for SLICE_SHIFT S and the key is the ID without those
  // two bits. In the slice the set is key[8:0] (bank key[1:0], row key[8:2]) and the tag key[27:9].
  function automatic logic [27:0] key_of(input int set, input int tag);
    return {19'(tag), 9'(set)};
  endfunction

  function automatic string name_of(input logic [27:0] key);
    return $sformatf("(set %0d, tag %h)", key[8:0], key[27:9]);
  endfunction

  typedef struct packed {
    logic [3:0]       lanes;
    logic [3:0][27:0] keys;
  } beat_t;

  // SCOREBOARD
  // Offsets follow the order of first arrival in the key stream: beats in order, lanes 0 to 3
  // in order (interface specification, Keys, slices and local IDs)
  int                errors = 0;
  int                misses = 0;          // case conditions not reached
  bit                counting = 1'b0;
  bit                relabel_phase = 1'b0;
  int                sent_keys = 0;
  int                returned_credits = 0;
  int                responses = 0;
  int                offset_of [logic [27:0]];
  logic [27:0]       unique_keys [$];
  logic [15:0]       expected_ids [$];
  logic [27:0]       lookup_keys [$];
  logic [15:0]       id_seen [logic [27:0]];
  logic [27:0]       key_seen [logic [15:0]];
  beat_t             stream [$];
  logic [27:0]       lookups [$];
  int                filler_number = 0;
  int                batch_number = 0;
  int                batch_first_key = 0;
  int                batch_first_lookup = 0;

  function automatic void fail(input string message);
    $error("slice dedup: %s", message);
    errors++;
  endfunction

  function automatic void miss(input string message);
    $error("slice dedup: condition not reached: %s", message);
    misses++;
  endfunction

  // STREAM BUILDERS
  function automatic void add_beat(input logic [3:0] lanes, input logic [27:0] k0, input logic [27:0] k1,
                                   input logic [27:0] k2, input logic [27:0] k3);
    beat_t beat;
    beat.lanes = lanes;
    beat.keys = {k3, k2, k1, k0};
    stream.push_back(beat);
  endfunction

  // One key a beat on lane 0
  function automatic void add_single(input logic [27:0] key, input int times);
    for (int i = 0; i < times; i++) begin
      add_beat(4'b0001, key, '0, '0, '0);
    end
  endfunction

  // Keys four to a beat in lane order
  function automatic void add_packed(input logic [27:0] keys [$]);
    logic [3:0][27:0] lane_keys;
    logic [3:0]       lanes;
    lanes = 4'd0;
    lane_keys = '0;
    foreach (keys[i]) begin
      lane_keys[i % 4] = keys[i];
      lanes[i % 4] = 1'b1;
      if (i % 4 == 3 || i == keys.size() - 1) begin
        add_beat(lanes, lane_keys[0], lane_keys[1], lane_keys[2], lane_keys[3]);
        lanes = 4'd0;
        lane_keys = '0;
      end
    end
  endfunction

  function automatic logic [27:0] filler();
    logic [27:0] key;
    key = key_of(FILL_FIRST_SET + filler_number % FILL_SETS, 'h40000 + 'h400 * batch_number + filler_number);
    filler_number++;
    return key;
  endfunction

  // Filler keys of their own sets keep the ID buffer ahead of dedup, so that the keys after them
  // reach the loop in successive cycles
  function automatic void add_fill(input int count);
    logic [27:0] keys [$];
    for (int i = 0; i < count; i++) begin
      keys.push_back(filler());
    end
    add_packed(keys);
  endfunction

  // DEDUP DECISIONS
  // Taken from inside the loop only to show that a case reached its condition; every result
  // is judged at the ports
  typedef struct {
    int          cycle;
    logic [27:0] key;
    bit          full_miss; // the key misses while its home ways and the store are full
    bit          stall;     // the key takes the slow path
    bit          behind;    // a key waits in the read stage
    logic [27:0] behind_key;
  } decision_t;

  int        cycle_count = 0;
  decision_t decisions [$];

  always @(posedge clk) begin
    decision_t decision;
    cycle_count <= cycle_count + 1;
    if (dut.u_dedup.resolving === 1'b1) begin
      decision.cycle = cycle_count;
      decision.key = dut.u_dedup.resolve_key;
      decision.full_miss = (dut.u_dedup.known === 1'b0) && (dut.u_dedup.set_full === 1'b1) &&
                           (dut.u_dedup.store_full === 1'b1);
      decision.stall = (dut.u_dedup.trigger === 1'b1);
      decision.behind = (dut.u_dedup.issue_valid === 1'b1);
      decision.behind_key = dut.u_dedup.issue_key;
      decisions.push_back(decision);
    end
  end

  function automatic int first_decision(input logic [27:0] key);
    foreach (decisions[i]) begin
      if (decisions[i].key === key) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Longest run of decisions of one key in successive cycles
  function automatic int longest_run(input logic [27:0] key);
    int run;
    int longest;
    run = 0;
    longest = 0;
    foreach (decisions[i]) begin
      if (decisions[i].key !== key) begin
        run = 0;
      end else if (run > 0 && decisions[i].cycle == decisions[i-1].cycle + 1) begin
        run++;
      end else begin
        run = 1;
      end
      longest = (run > longest) ? run : longest;
    end
    return longest;
  endfunction

  function automatic void expect_run(input logic [27:0] key, input int length);
    int longest;
    longest = longest_run(key);
    if (longest != length) begin
      miss($sformatf("%s decided in %0d successive cycles, not %0d", name_of(key), longest, length));
    end else begin
      $display("slice dedup:   %s decided in %0d successive cycles", name_of(key), length);
    end
  endfunction

  // The first decision of second comes in the cycle after the first decision of first, and
  // misses with its home ways and the store full
  function automatic void expect_next(input logic [27:0] first, input logic [27:0] second);
    int i;
    int j;
    i = first_decision(first);
    j = first_decision(second);
    if (i < 0 || j != i + 1 || decisions[j].cycle != decisions[i].cycle + 1) begin
      miss($sformatf("first %s not decided in the cycle after first %s", name_of(second), name_of(first)));
    end else if (!decisions[j].full_miss) begin
      miss($sformatf("%s did not find its home ways and the store full", name_of(second)));
    end else begin
      $display("slice dedup:   %s decided in the cycle after %s (cycle %0d)%s", name_of(second), name_of(first),
               decisions[j].cycle, decisions[j].stall ? ", slow path" : "");
    end
  endfunction

  // inserted, then stalled in the next cycle with behind waiting, then behind and again after the stall
  function automatic void expect_stall(input logic [27:0] inserted, input logic [27:0] stalled,
                                       input logic [27:0] behind, input logic [27:0] again);
    int i;
    i = first_decision(inserted);
    if (i < 0 || i + 3 >= decisions.size()) begin
      miss($sformatf("%s and three decisions after it", name_of(inserted)));
    end else if (decisions[i+1].key !== stalled || decisions[i+1].cycle != decisions[i].cycle + 1) begin
      miss($sformatf("%s not decided in the cycle after %s", name_of(stalled), name_of(inserted)));
    end else if (!decisions[i+1].stall || !decisions[i+1].behind || decisions[i+1].behind_key !== behind) begin
      miss($sformatf("%s did not stall with %s behind it", name_of(stalled), name_of(behind)));
    end else if (decisions[i+2].key !== behind || decisions[i+3].key !== again) begin
      miss($sformatf("%s and %s not decided right after the stall", name_of(behind), name_of(again)));
    end else begin
      $display("slice dedup:   %s inserted at cycle %0d, %s stalled at %0d with %s behind, decided at %0d",
               name_of(inserted), decisions[i].cycle, name_of(stalled), decisions[i+1].cycle, name_of(behind),
               decisions[i+2].cycle);
    end
  endfunction

  function automatic void show_decisions();
    foreach (decisions[i]) begin
      if (decisions[i].key[8:0] < 9'(FILL_FIRST_SET)) begin
        $display("slice dedup:   decision at cycle %0d: %s%s", decisions[i].cycle, name_of(decisions[i].key),
                 decisions[i].stall ? " misses, slow path" : "");
      end
    end
  endfunction

  // CREDITS AND RESPONSES
  always @(posedge clk) begin
    if (counting) begin
      if (credit == 2'd3) begin
        fail("credit reads 3");
      end
      if (returned_credits + int'(credit) > sent_keys) begin
        fail($sformatf("%0d credits returned for %0d keys sent", returned_credits + int'(credit), sent_keys));
      end
      returned_credits <= returned_credits + int'(credit);
      for (int lane = 0; lane < 2; lane++) begin
        if (resp_valid[lane]) begin
          check_response(responses + lane, resp_id[16*lane+:16]);
        end
      end
      responses <= responses + int'(resp_valid[0]) + int'(resp_valid[1]);
      if (resp_valid == 2'b10) begin
        fail("response on lane 1 alone");
      end
    end
  end

  // A key always gets one local ID, and two keys never share one
  function automatic void check_response(input int number, input logic [15:0] id);
    logic [27:0] key;
    if (number >= expected_ids.size()) begin
      fail($sformatf("response %0d with no lookup outstanding", number));
      return;
    end
    key = lookup_keys[number];
    if (id !== expected_ids[number]) begin
      fail($sformatf("relabel of %s is %h, expected %h", name_of(key), id, expected_ids[number]));
    end
    if (id_seen.exists(key) && id_seen[key] !== id) begin
      fail($sformatf("relabel of %s is %h, earlier %h", name_of(key), id, id_seen[key]));
    end
    if (id !== 16'hFFFF && key_seen.exists(id) && key_seen[id] !== key) begin
      fail($sformatf("relabel of %s is %h, the ID of %s", name_of(key), id, name_of(key_seen[id])));
    end
    id_seen[key] = id;
    key_seen[id] = key;
  endfunction

  // DRIVERS
  // Inputs change at the falling edge and hold for one rising edge
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      key_valid = 4'd0;
      cmd_valid = 1'b0;
      ulist_pull = 1'b0;
    end
  endtask

  task automatic send_command(input logic [1:0] code);
    idle(1);
    cmd_valid = 1'b1;
    cmd_code = code;
  endtask

  // A beat waits for a credit per key, as the top's issue logic does
  task automatic send_keys(input logic [3:0] lanes, input logic [3:0][27:0] keys, input logic [11:0] batch_base);
    int count;
    int waited;
    count = $countones(lanes);
    waited = 0;
    idle(1);
    while (DEPTH - sent_keys + returned_credits < count) begin
      waited++;
      if (waited > 200) begin
        fail($sformatf("no credit for %0d keys after 200 cycles (%0d sent, %0d returned)", count,
                       sent_keys, returned_credits));
        return;
      end
      idle(1);
    end
    key_valid = lanes;
    key_data = keys;
    sent_keys += count;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        if (relabel_phase) begin
          lookup_keys.push_back(keys[lane]);
          expected_ids.push_back(offset_of.exists(keys[lane]) ? 16'(batch_base) + 16'(offset_of[keys[lane]])
                                                              : 16'hFFFF);
        end else if (!offset_of.exists(keys[lane])) begin
          offset_of[keys[lane]] = unique_keys.size();
          unique_keys.push_back(keys[lane]);
        end
      end
    end
  endtask

  task automatic wait_busy(input logic level, input int limit, input string step);
    int waited;
    waited = 0;
    while (busy !== level) begin
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: busy not %0d after %0d cycles", step, level, limit));
        return;
      end
      idle(1);
    end
  endtask

  task automatic check_credits(input string step);
    if (returned_credits != sent_keys) begin
      fail($sformatf("%s: %0d credits returned for %0d keys", step, returned_credits, sent_keys));
    end
  endtask

  task automatic check_status(input string step);
    if (unique_count !== 11'(unique_keys.size())) begin
      fail($sformatf("%s: unique_count %0d, expected %0d", step, unique_count, unique_keys.size()));
    end
    if (err_table !== 1'b0 || err_list !== 1'b0) begin
      fail($sformatf("%s: err_table %b, err_list %b", step, err_table, err_list));
    end
  endtask

  // BATCH
  // Scatter the stream, relabel every listed key and the extra lookups, then read the unique list
  task automatic new_batch();
    stream.delete();
    lookups.delete();
    offset_of.delete();
    unique_keys.delete();
    id_seen.delete();
    key_seen.delete();
    filler_number = 0;
    batch_number++;
    batch_first_key = sent_keys;
    batch_first_lookup = lookup_keys.size();
  endtask

  task automatic run_batch(input string name, input logic [11:0] batch_base);
    logic [27:0] keys [$];
    int          rows;
    int          waited;
    int          listed [logic [27:0]];
    logic [27:0] word;

    $display("slice dedup: batch %0d (%s), %0d beats, base %0d", batch_number, name, stream.size(), batch_base);
    send_command(START);
    wait_busy(1'b1, 16, "START");
    decisions.delete();
    foreach (stream[i]) begin
      send_keys(stream[i].lanes, stream[i].keys, batch_base);
    end
    send_command(SCATTER_END);
    wait_busy(1'b0, 4000, "SCATTER_END");
    idle(2);
    check_credits("scatter");
    check_status("scatter");

    // Relabel
    base = batch_base;
    relabel_phase = 1'b1;
    send_command(RELABEL);
    keys = unique_keys;
    foreach (lookups[i]) begin
      keys.push_back(lookups[i]);
    end
    stream.delete();
    add_packed(keys);
    foreach (stream[i]) begin
      send_keys(stream[i].lanes, stream[i].keys, batch_base);
    end
    waited = 0;
    while (responses < expected_ids.size() && waited < 1000) begin
      idle(1);
      waited++;
    end
    idle(4);
    if (responses != expected_ids.size()) begin
      fail($sformatf("relabel: %0d responses for %0d lookups", responses, expected_ids.size()));
    end
    check_credits("relabel");
    relabel_phase = 1'b0;

    // Unique list: as many rows as either count needs, each row back within 4 cycles
    send_command(UNIQUE);
    idle(2);
    rows = ($isunknown(unique_count) || unique_count < unique_keys.size()) ? unique_keys.size() : int'(unique_count);
    rows = (rows + 3) / 4;
    for (int row = 0; row < rows; row++) begin
      idle(1);
      ulist_pull = 1'b1;
      waited = 0;
      do begin
        idle(1);
        waited++;
      end while (ulist_valid !== 1'b1 && waited < 4);
      if (ulist_valid !== 1'b1) begin
        fail($sformatf("unique row %0d not back within 4 cycles", row));
        continue;
      end
      for (int number = 4 * row; number < 4 * row + 4 && number < unique_count; number++) begin
        word = ulist_data[28*(number%4)+:28];
        listed[word] = listed.exists(word) ? listed[word] + 1 : 1;
        if (number >= unique_keys.size()) begin
          fail($sformatf("unique word %0d is %s, beyond the %0d keys of the batch", number, name_of(word),
                         unique_keys.size()));
        end else if (word !== unique_keys[number]) begin
          fail($sformatf("unique word %0d is %s, expected %s", number, name_of(word), name_of(unique_keys[number])));
        end
      end
    end
    foreach (unique_keys[i]) begin
      if (!listed.exists(unique_keys[i]) || listed[unique_keys[i]] != 1) begin
        fail($sformatf("%s listed %0d times", name_of(unique_keys[i]),
                       listed.exists(unique_keys[i]) ? listed[unique_keys[i]] : 0));
      end
    end
    idle(4);
    check_status("end of batch");
    $display("slice dedup: batch %0d: %0d keys, %0d unique, unique_count %0d, %0d lookups", batch_number,
             sent_keys - batch_first_key - (lookup_keys.size() - batch_first_lookup), unique_keys.size(),
             unique_count, lookup_keys.size() - batch_first_lookup);
  endtask

  // CASES
  int case_errors;
  int case_misses;

  task automatic begin_case(input string name);
    case_errors = errors;
    case_misses = misses;
    $display("slice dedup: case %s", name);
  endtask

  task automatic end_case(input string name);
    int checks;
    int conditions;
    checks = errors - case_errors;
    conditions = misses - case_misses;
    if (checks != 0) begin
      show_decisions();
    end
    if (checks == 0 && conditions == 0) begin
      $display("slice dedup: case %s PASS", name);
    end else begin
      $display("slice dedup: case %s FAIL, %0d check errors, %0d conditions not reached", name, checks,
               conditions);
    end
  endtask

  // Design review M1 and M2. A first batch leaves two entries in each set; after START the same
  // key comes 2, 3 or 4 times in a row over them, then keys with the stale tags. A table written
  // a cycle late lets the fourth decision meet the stale word under a valid way, and one forward
  // register misses the insert at the third.
  localparam int RUN_SETS [10] = '{16, 33, 50, 67, 84, 101, 118, 135, 152, 169};

  function automatic logic [27:0] stale_a(input int set);
    return key_of(set, 'h1000 + set);
  endfunction

  function automatic logic [27:0] stale_b(input int set);
    return key_of(set, 'h2000 + set);
  endfunction

  function automatic logic [27:0] fresh(input int set);
    return key_of(set, 'h3000 + set);
  endfunction

  task automatic case_repeat_over_stale();
    logic [27:0] keys [$];
    begin_case("repeat_over_stale");

    // Earlier batch: way 0 and way 1 of every run set
    new_batch();
    add_fill(8);
    foreach (RUN_SETS[i]) begin
      keys = '{stale_a(RUN_SETS[i]), stale_b(RUN_SETS[i])};
      add_packed(keys);
      add_fill(2);
    end
    run_batch("stale entries", 12'd16);

    new_batch();
    add_fill(16);
    // one lane, one key a cycle; set 16 with the stale way 0 tag, set 169 with the way 1 tag
    add_single(stale_a(16), 4);
    add_fill(8);
    add_single(fresh(33), 4);
    add_fill(8);
    add_single(fresh(50), 3);
    add_fill(8);
    add_single(fresh(67), 2);
    add_fill(8);
    add_single(stale_b(169), 3);
    add_fill(8);
    // several lanes: four in one beat, three and two at the end of a beat, four across two beats
    add_beat(4'b1111, fresh(84), fresh(84), fresh(84), fresh(84));
    add_fill(8);
    add_beat(4'b1111, filler(), fresh(101), fresh(101), fresh(101));
    add_fill(8);
    add_beat(4'b1111, filler(), filler(), fresh(118), fresh(118));
    add_fill(8);
    add_beat(4'b1111, filler(), filler(), fresh(135), fresh(135));
    add_beat(4'b1111, fresh(135), fresh(135), filler(), filler());
    add_fill(8);
    add_beat(4'b0111, fresh(152), fresh(152), fresh(152), '0);
    add_fill(8);
    // tags that the stale words hold, once each
    foreach (RUN_SETS[i]) begin
      add_single((RUN_SETS[i] == 16) ? stale_b(16) : (RUN_SETS[i] == 169) ? stale_a(169) : stale_a(RUN_SETS[i]), 1);
    end
    add_fill(4);
    foreach (RUN_SETS[i]) begin
      lookups.push_back(fresh(RUN_SETS[i]));
      lookups.push_back(fresh(RUN_SETS[i]));
      lookups.push_back(stale_a(RUN_SETS[i]));
      lookups.push_back(stale_b(RUN_SETS[i]));
    end
    lookups.push_back(key_of(16, 'h7777));
    run_batch("runs over stale entries", 12'h123);

    expect_run(stale_a(16), 4);
    expect_run(fresh(33), 4);
    expect_run(fresh(50), 3);
    expect_run(fresh(67), 2);
    expect_run(stale_b(169), 3);
    expect_run(fresh(84), 4);
    expect_run(fresh(101), 3);
    expect_run(fresh(118), 2);
    expect_run(fresh(135), 4);
    expect_run(fresh(152), 3);
    end_case("repeat_over_stale");
  endtask

  // Design review M3. Set 200 fills its ways and the store, and its next key is displaced into
  // set 201 in the cycle after 201's own first key; both come again. Set 204 does the same with
  // the displaced key repeated first. Displacing in the loop by the valid bits writes a row that
  // the loop never read.
  function automatic logic [27:0] home_key(input int set, input int number);
    return key_of(set, 'h100 + number);
  endfunction

  task automatic case_displace_then_repeat();
    logic [27:0] keys [$];
    logic [27:0] next_own;
    logic [27:0] displaced;
    logic [27:0] next_own_2;
    logic [27:0] displaced_2;
    begin_case("displace_then_repeat");
    next_own = key_of(201, 'h300);
    displaced = key_of(200, 'h400);
    next_own_2 = key_of(205, 'h300);
    displaced_2 = key_of(204, 'h400);

    new_batch();
    add_fill(12);
    keys.delete();
    for (int i = 0; i < 18; i++) begin
      keys.push_back(home_key(200, i));
    end
    add_packed(keys);
    add_fill(4);
    add_beat(4'b1111, next_own, displaced, next_own, displaced);
    add_fill(8);
    keys = '{home_key(204, 0), home_key(204, 1)};
    add_packed(keys);
    add_fill(8);
    add_beat(4'b1111, next_own_2, displaced_2, displaced_2, next_own_2);
    add_fill(8);
    add_single(displaced, 1);
    add_single(next_own, 1);
    add_single(displaced_2, 1);
    add_single(next_own_2, 1);
    // set 201 is now full, so its next key is displaced into 202 past 200's displaced key
    add_single(key_of(201, 'h301), 1);
    add_fill(4);
    add_single(key_of(201, 'h301), 1);
    add_fill(4);
    lookups = '{displaced, next_own, displaced_2, next_own_2, displaced, displaced, key_of(201, 'h301),
                key_of(200, 'h7777), key_of(201, 'h7777), key_of(204, 'h7777), home_key(200, 17)};
    run_batch("displacement", 12'h200);

    expect_next(next_own, displaced);
    expect_next(next_own_2, displaced_2);
    end_case("displace_then_repeat");
  endtask

  // Design review M4. A key of set 300 stalls for its probes in the cycle after a key of set 301
  // was inserted; right behind it waits a key of 301 that the earlier batch left in 301's way 1,
  // then the same key again. Set 310 repeats it with the just-inserted key itself behind the
  // stall. The row of the waiting key must be read again when the stall ends. In set 320 a new
  // key follows the waiting one, since a waiting key that wrongly hits the stale entry is
  // inserted by its own repeat at the same offset, and so shows at the ports only when another
  // key comes between.
  task automatic case_stall_then_next_set();
    logic [27:0] keys [$];
    logic [27:0] inserted;
    logic [27:0] stalled;
    logic [27:0] behind;
    logic [27:0] inserted_2;
    logic [27:0] stalled_2;
    logic [27:0] inserted_3;
    logic [27:0] stalled_3;
    logic [27:0] behind_3;
    logic [27:0] after_3;
    begin_case("stall_then_next_set");
    inserted = key_of(301, 'h601);
    stalled = key_of(300, 'h700);
    behind = key_of(301, 'h501);
    inserted_2 = key_of(311, 'h511);
    stalled_2 = key_of(310, 'h700);
    inserted_3 = key_of(321, 'h621);
    stalled_3 = key_of(320, 'h700);
    behind_3 = key_of(321, 'h521);
    after_3 = key_of(321, 'h622);

    // Earlier batch: 301 holds tags 500 and 501, 311 holds 510 and 511, 321 holds 520 and 521
    new_batch();
    add_fill(8);
    keys = '{key_of(301, 'h500), key_of(301, 'h501), key_of(311, 'h510), key_of(311, 'h511), key_of(321, 'h520),
             key_of(321, 'h521)};
    add_packed(keys);
    add_fill(8);
    run_batch("stale entries", 12'h050);

    new_batch();
    add_fill(12);
    keys.delete();
    for (int i = 0; i < 18; i++) begin
      keys.push_back(home_key(300, i));
    end
    add_packed(keys);
    add_single(key_of(301, 'h600), 1);
    add_fill(8);
    add_beat(4'b1111, inserted, stalled, behind, behind);
    add_single(stalled, 1);
    add_fill(8);
    keys = '{home_key(310, 0), home_key(310, 1), key_of(311, 'h610)};
    add_packed(keys);
    add_fill(8);
    add_beat(4'b1111, inserted_2, stalled_2, inserted_2, inserted_2);
    add_single(stalled_2, 1);
    add_fill(8);
    keys = '{home_key(320, 0), home_key(320, 1), key_of(321, 'h620)};
    add_packed(keys);
    add_fill(8);
    add_beat(4'b1111, inserted_3, stalled_3, behind_3, after_3);
    add_fill(4);
    add_single(behind_3, 1);
    add_fill(8);
    lookups = '{inserted, stalled, behind, key_of(301, 'h600), inserted_2, stalled_2, key_of(311, 'h610),
                key_of(301, 'h500), key_of(311, 'h510), behind, inserted_2, inserted, inserted_3, stalled_3,
                behind_3, after_3, key_of(321, 'h620), key_of(321, 'h520), behind_3};
    run_batch("stall with a key behind", 12'h321);

    expect_stall(inserted, stalled, behind, behind);
    expect_stall(inserted_2, stalled_2, inserted_2, inserted_2);
    expect_stall(inserted_3, stalled_3, behind_3, after_3);
    end_case("stall_then_next_set");
  endtask

  // TEST
  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Reset for 8 cycles, as the top's minimum
    idle(8);
    rst_n = 1'b1;
    idle(4);
    counting = 1'b1;

    case_repeat_over_stale();
    case_displace_then_repeat();
    case_stall_then_next_set();

    $display("slice dedup: %0d keys sent, %0d credits returned, %0d lookups answered, %0d check errors, %0d conditions not reached",
             sent_keys, returned_credits, responses, errors, misses);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $error("slice dedup: not finished after 200 us");
    $finish;
  end

endmodule
