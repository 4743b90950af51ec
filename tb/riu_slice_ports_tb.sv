module riu_slice_ports_tb #(
  parameter bit SAME_CYCLE = 1'b0   // 1: START arrives with a key, which the slice must reject
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          DEPTH       = 16;
  localparam logic [1:0]  START       = 2'd0;
  localparam logic [1:0]  SCATTER_END = 2'd1;
  localparam logic [1:0]  RELABEL     = 2'd2;
  localparam logic [1:0]  UNIQUE      = 2'd3;
  localparam logic [11:0] BASE        = 12'd100;
  localparam int          SCATTER_BEATS = 40;
  localparam int          RELABEL_BEATS = 24;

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

  // Every lane pattern of a beat, the empty one included
  localparam logic [3:0] PATTERNS [16] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0101,
                                           4'b1010, 4'b1100, 4'b0110, 4'b1001, 4'b0111, 4'b1011,
                                           4'b1101, 4'b1110, 4'b1111, 4'b0000};

  // EXPECTED RESULTS
  int                errors = 0;
  bit                counting = 1'b0;
  bit                relabel_phase = 1'b0;
  int                sent_keys = 0;
  int                returned_credits = 0;
  int                responses = 0;
  int                offset_of [logic [27:0]];
  logic [27:0]       unique_keys [$];
  logic [15:0]       expected_ids [$];

  function automatic void fail(input string message);
    $error("slice ports: %s", message);
    errors++;
  endfunction

  // Distinct keys fall in distinct sets, so neither the store nor displacement is needed
  function automatic logic [27:0] new_key(input int number);
    logic [8:0]  set;
    logic [18:0] tag;
    set = 9'((number * 67) % 512);
    tag = 19'(number * 4111 + 23);
    return {tag, set};
  endfunction

  // CREDITS AND RESPONSES
  always @(posedge clk) begin
    if (counting) begin
      if (credit == 2'd3) begin
        fail("credit reads 3");
      end
      returned_credits <= returned_credits + int'(credit);
      for (int lane = 0; lane < 2; lane++) begin
        if (resp_valid[lane]) begin
          if (responses + lane >= expected_ids.size()) begin
            fail($sformatf("response lane %0d with no lookup outstanding", lane));
          end else if (resp_id[16*lane+:16] !== expected_ids[responses + lane]) begin
            fail($sformatf("response %0d is %h, expected %h", responses + lane, resp_id[16*lane+:16],
                           expected_ids[responses + lane]));
          end
        end
      end
      responses <= responses + int'(resp_valid[0]) + int'(resp_valid[1]);
      if (resp_valid == 2'b10) begin
        fail("response on lane 1 alone");
      end
    end
  end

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
  task automatic send_keys(input logic [3:0] lanes, input logic [3:0][27:0] keys);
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
          expected_ids.push_back(offset_of.exists(keys[lane]) ? 16'(BASE) + 16'(offset_of[keys[lane]]) : 16'hFFFF);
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

  // TEST
  initial begin
    logic [3:0][27:0] keys;
    logic [3:0]       lanes;
    int               key_number;
    int               position;
    int               waited;

    $timeformat(-9, 1, " ns", 0);

    // Reset for 8 cycles, as the top's minimum
    idle(8);
    rst_n = 1'b1;
    idle(4);
    counting = 1'b1;

    // A command in the same cycle as keys breaks the port rule
    if (SAME_CYCLE) begin
      idle(1);
      cmd_valid = 1'b1;
      cmd_code = START;
      key_valid = 4'b0001;
      key_data = '0;
      key_data[27:0] = new_key(0);
      $display("slice ports: START with a key on lane 0 at %0t", $time);
      idle(8);
      $display("slice ports: end of the same-cycle run, %0d bench errors", errors);
      $finish;
    end

    // Scatter: every lane pattern, with repeats of earlier keys in and across beats
    send_command(START);
    wait_busy(1'b1, 16, "START");
    key_number = 0;
    position = 0;
    for (int beat = 0; beat < SCATTER_BEATS; beat++) begin
      lanes = PATTERNS[beat % 16];
      for (int lane = 0; lane < 4; lane++) begin
        if ((position % 3 == 2) && (key_number > 0)) begin
          keys[lane] = new_key((position * 7) % key_number);
        end else begin
          keys[lane] = new_key(key_number);
          key_number++;
        end
        position++;
      end
      send_keys(lanes, keys);
      if (beat % 5 == 4) begin
        idle(beat % 3);
      end
    end
    send_command(SCATTER_END);
    wait_busy(1'b0, 2000, "SCATTER_END");
    idle(2);
    check_credits("scatter");
    if (unique_count !== 11'(unique_keys.size())) begin
      fail($sformatf("unique_count %0d, expected %0d", unique_count, unique_keys.size()));
    end
    if (err_table !== 1'b0 || err_list !== 1'b0) begin
      fail($sformatf("capacity errors %b%b after scatter", err_table, err_list));
    end

    // Relabel: listed keys in every lane pattern, and one key that was never sent
    base = BASE;
    relabel_phase = 1'b1;
    send_command(RELABEL);
    for (int beat = 0; beat < RELABEL_BEATS; beat++) begin
      lanes = PATTERNS[(beat * 5) % 16];
      for (int lane = 0; lane < 4; lane++) begin
        keys[lane] = unique_keys[(beat * 4 + lane) * 5 % unique_keys.size()];
      end
      if (beat == RELABEL_BEATS / 2) begin
        keys[0] = new_key(key_number + 9);
        lanes[0] = 1'b1;
      end
      send_keys(lanes, keys);
    end
    waited = 0;
    while (responses < expected_ids.size() && waited < 500) begin
      idle(1);
      waited++;
    end
    idle(2);
    if (responses != expected_ids.size()) begin
      fail($sformatf("relabel: %0d responses for %0d lookups", responses, expected_ids.size()));
    end
    check_credits("relabel");

    // Unique list: one pull a row, each row back within 4 cycles
    send_command(UNIQUE);
    idle(2);
    for (int row = 0; row < (unique_keys.size() + 3) / 4; row++) begin
      idle(1);
      ulist_pull = 1'b1;
      waited = 0;
      do begin
        idle(1);
        waited++;
      end while (ulist_valid !== 1'b1 && waited < 4);
      if (ulist_valid !== 1'b1) begin
        fail($sformatf("unique row %0d not back within 4 cycles", row));
      end else begin
        for (int word = 0; word < 4 && 4 * row + word < unique_keys.size(); word++) begin
          if (ulist_data[28*word+:28] !== unique_keys[4 * row + word]) begin
            fail($sformatf("unique row %0d word %0d is %h, expected %h", row, word, ulist_data[28*word+:28],
                           unique_keys[4 * row + word]));
          end
        end
      end
    end
    idle(4);

    $display("slice ports: %0d keys sent, %0d credits returned, %0d unique, %0d lookups answered",
             sent_keys, returned_credits, unique_keys.size(), responses);
    if (errors == 0) begin
      $display("slice ports: legal run PASS");
    end else begin
      $display("slice ports: legal run FAIL, %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $error("slice ports: not finished after 20 us");
    $finish;
  end

endmodule
