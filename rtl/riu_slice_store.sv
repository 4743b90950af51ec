// Sixteen-entry overflow store for keys whose home set is full, searched by two lanes.
module riu_slice_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        test_mode,

  // INSERT
  input  logic        insert,
  input  logic [27:0] insert_key,
  input  logic [9:0]  insert_offset,

  // SEARCH
  // Lane j searches key [28j+27:28j], given a cycle ahead; hit and offset follow a cycle later
  input  logic [55:0] search_key_next,
  output logic [1:0]  search_hit,
  output logic [19:0] search_offset,

  output logic        full,
  output logic        idle
);

  logic [15:0]        entry_valid;
  logic [15:0][27:0]  entry_key;
  logic [15:0][9:0]   entry_offset;
  logic [15:0]        entry_clk;
  logic [4:0]         stored;
  logic [27:0]        lane0_key;
  logic [1:0][15:0]   slot_hit;
  logic [1:0][15:0]   slot_hit_next;
  logic               pending_hit;
  logic               pending_valid;
  logic [27:0]        pending_key;
  logic [9:0]         pending_offset;
  logic [3:0]         pending_slot;

  // PENDING INSERT
  // An insert waits here a cycle, so the gated entry clock has an enable straight from a flop
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending_valid <= 1'b0;
      stored <= 5'd0;
    end else begin
      pending_valid <= insert;
      stored <= stored + {4'd0, insert};
    end
  end

  always_ff @(posedge clk) begin
    pending_key <= insert_key;
    pending_offset <= insert_offset;
    pending_slot <= stored[3:0];
  end

  assign full = stored[4];
  assign idle = !pending_valid;

  // ENTRIES
  for (genvar i = 0; i < 16; i++) begin : g_entry
    riu_clock_gate u_gate (
      .clk       (clk),
      .enable    (pending_valid && (pending_slot == 4'(i))),
      .test_en   (test_mode),
      .gated_clk (entry_clk[i])
    );

    logic [27:0] key_held;
    logic [9:0]  offset_held;

    always_ff @(posedge entry_clk[i]) begin
      key_held <= pending_key;
      offset_held <= pending_offset;
    end

    assign entry_key[i] = key_held;
    assign entry_offset[i] = offset_held;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst || clear) begin
        entry_valid[i] <= 1'b0;
      end else if (pending_valid && (pending_slot == 4'(i))) begin
        entry_valid[i] <= 1'b1;
      end
    end
  end

  // SEARCH
  // Keys are compared in the cycle before their hit is used, against the written entries and the
  // pending insert, whose entry is written by then. An insert decided in that cycle is pending in
  // the next, where lane 0 compares it again for the dedup loop; relabel makes no inserts.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 16; i++) begin
        slot_hit_next[j][i] = (entry_valid[i] && (entry_key[i] == search_key_next[28*j+:28])) ||
                              (pending_valid && (pending_slot == 4'(i)) && (pending_key == search_key_next[28*j+:28]));
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_hit <= slot_hit_next;
    lane0_key <= search_key_next[27:0];
  end

  assign pending_hit = pending_valid && (pending_key == lane0_key);

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      search_hit[j] = (slot_hit[j] != 16'd0);
      search_offset[10*j+:10] = 10'd0;
      for (int i = 0; i < 16; i++) begin
        search_offset[10*j+:10] = search_offset[10*j+:10] | ({10{slot_hit[j][i]}} & entry_offset[i]);
      end
    end
    search_hit[0] = search_hit[0] || pending_hit;
  end

  // ASSERTIONS
  // The checks are armed once the reset has been held for two cycles in a row, so neither a
  // power-up state from before any reset nor a reset register that powers up high is judged. The
  // count starts from its declared value; a count that powers up all ones or all zeros is unarmed.
  // Only a reset known to be high counts, and the checks stay off while the reset or the arming is
  // unknown, because the reset flop holds X until the top's reset synchronizer has filled.
  logic [1:0] reset_cycles = 2'd0;
  logic       armed;

  always_ff @(posedge clk) begin
    if (rst !== 1'b1) begin
      reset_cycles <= (reset_cycles == 2'd2) ? 2'd2 : 2'd0;
    end else if (reset_cycles != 2'd2) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  assign armed = (reset_cycles == 2'd2);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) insert |-> !full);

endmodule
