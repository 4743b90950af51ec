// Dedup loop that looks up one key a cycle and inserts new keys into the table, the overflow store or a nearby set.
module riu_slice_dedup (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  // KEY FEED
  input  logic        feed_valid,
  input  logic [27:0] feed_key,
  output logic        feed_take,

  // TABLE READ
  // Row and ways arrive the cycle after the read
  output logic        read_enable,
  output logic [8:0]  read_set,
  input  logic [63:0] read_row,
  input  logic [1:0]  read_ways,

  // TABLE WRITE
  output logic        write_enable,
  output logic [8:0]  write_set,
  output logic [63:0] write_row,
  output logic [1:0]  write_ways,
  output logic        write_spill,
  output logic [8:0]  write_home,

  // OVERFLOW STORE
  output logic [27:0] search_key_next,
  input  logic        store_hit,
  input  logic        store_full,
  output logic        store_insert,
  output logic [27:0] insert_key,
  output logic [9:0]  insert_offset,

  // UNIQUE LIST
  output logic        append_valid,
  output logic [27:0] append_key,
  output logic [9:0]  append_offset,

  // STATUS
  output logic [10:0] unique_total,
  output logic        error_table,
  output logic        error_list,
  output logic        idle
);

  // LOOP STATE
  // These flops take their enables at D and are never behind a clock gate
  logic        issue_valid;
  logic [27:0] issue_key;
  logic        resolve_valid;
  logic [27:0] resolve_key;
  logic [8:0]  resolve_set;
  logic [27:0] slow_key;
  logic [27:0] compare_key;
  logic [2:0]  compare_distance;
  logic        normal;          // one-hot state: normal, probe read, probe compare
  logic        probe_read;
  logic        probing;
  logic [2:0]  distance;
  logic [10:0] unique_next;
  logic [8:0]  probe_set;
  logic        same_as_recent;
  logic        same_as_previous;
  logic        previous_valid;
  logic [63:0] previous_row;
  logic [1:0]  previous_ways;

  // RESOLVE STAGE
  logic        recent_match;
  logic        previous_match;
  logic [1:0]  read_hit;
  logic [1:0]  recent_hit;
  logic [1:0]  previous_hit;
  logic        hit;
  logic [63:0] row_now;
  logic [1:0]  ways_now;
  logic        set_full;
  logic        free_way;
  logic        list_full;
  logic        resolving;
  logic        known;
  logic        trigger;
  logic        new_normal;
  logic        new_probe;
  logic        probe_finish;
  logic        new_key;
  logic        way_insert;
  logic        store_place;
  logic        placed;
  logic        advance;
  logic [31:0] new_entry;

  // ISSUE STAGE
  // A finishing probe reads the row of the waiting key again, so it resolves in the next cycle
  always_comb begin
    if (probe_read) begin
      read_enable = 1'b1;
      read_set = probe_set;
    end else if (probing) begin
      read_enable = resolve_valid;
      read_set = resolve_key[8:0];
    end else begin
      read_enable = issue_valid;
      read_set = issue_key[8:0];
    end
  end

  // FORWARD MATCH
  // The row read a cycle ago misses the inserts decided in the last two cycles; both set
  // compares are made at issue, so only flops select the forwarded row
  always_ff @(posedge clk) begin
    resolve_set <= read_set;
    same_as_recent <= (read_set == resolve_set);
    same_as_previous <= (read_set == write_set);
  end

  assign recent_match = write_enable && same_as_recent;
  assign previous_match = previous_valid && same_as_previous;

  // COMPARE
  // The key meets the memory row and both forwarded rows at once, and the hit is picked after.
  // Key and displacement of the compare are loaded a cycle ahead, since the state after a probe
  // read is always a probe compare.
  always_ff @(posedge clk) begin
    if (probe_read) begin
      compare_key <= slow_key;
      compare_distance <= distance;
    end else begin
      compare_key <= normal ? issue_key : resolve_key;
      compare_distance <= 3'd0;
    end
  end

  riu_slice_match u_read_match (
    .way_tags     ({read_row[63:45], read_row[34:32], read_row[31:13], read_row[2:0]}),
    .way_valid    (read_ways),
    .tag          (compare_key[27:9]),
    .displacement (compare_distance),
    .hit          (read_hit)
  );

  riu_slice_match u_recent_match (
    .way_tags     ({write_row[63:45], write_row[34:32], write_row[31:13], write_row[2:0]}),
    .way_valid    (write_ways),
    .tag          (compare_key[27:9]),
    .displacement (compare_distance),
    .hit          (recent_hit)
  );

  riu_slice_match u_previous_match (
    .way_tags     ({previous_row[63:45], previous_row[34:32], previous_row[31:13], previous_row[2:0]}),
    .way_valid    (previous_ways),
    .tag          (compare_key[27:9]),
    .displacement (compare_distance),
    .hit          (previous_hit)
  );

  always_comb begin
    if (recent_match) begin
      hit = |recent_hit;
      row_now = write_row;
      ways_now = write_ways;
    end else if (previous_match) begin
      hit = |previous_hit;
      row_now = previous_row;
      ways_now = previous_ways;
    end else begin
      hit = |read_hit;
      row_now = read_row;
      ways_now = read_ways;
    end
  end

  // DECISION
  assign set_full = &ways_now;
  assign free_way = ways_now[0];
  assign list_full = unique_total[10];
  assign resolving = normal && resolve_valid;
  assign known = hit || store_hit;
  assign trigger = resolving && !known && set_full && store_full;
  assign new_normal = resolving && !known && !(set_full && store_full);
  assign new_probe = probing && !hit && (!set_full || (distance == 3'd7));
  assign probe_finish = probing && (hit || !set_full || (distance == 3'd7));
  assign new_key = new_normal || new_probe;
  assign way_insert = new_key && !list_full && !set_full;
  assign store_place = new_normal && !list_full && set_full;
  assign placed = way_insert || store_place;

  assign new_entry = {compare_key[27:9], unique_total[9:0], compare_distance};

  // KEY PIPELINE
  // The pipeline moves on the state alone; a key that needs probes waits in its own register
  assign advance = normal;
  assign feed_take = advance && feed_valid;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      issue_valid <= 1'b0;
      resolve_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= feed_valid;
      resolve_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_key <= feed_key;
      resolve_key <= issue_key;
      slow_key <= resolve_key;
    end
  end

  // SLOW PATH
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      normal <= 1'b1;
      probe_read <= 1'b0;
      probing <= 1'b0;
    end else begin
      normal <= (normal && !trigger) || probe_finish;
      probe_read <= trigger || (probing && !probe_finish);
      probing <= probe_read;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      distance <= 3'd1;
      probe_set <= resolve_key[8:0] + 9'd1;
    end else if (probing) begin
      distance <= distance + 3'd1;
      probe_set <= probe_set + 9'd1;
    end
  end

  // TABLE WRITE REGISTER
  // The write port, the valid flops and the spill flags all load from this register in the next cycle
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_enable <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      write_enable <= way_insert;
      previous_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= resolve_set;
    write_row <= free_way ? {new_entry, row_now[31:0]} : {row_now[63:32], new_entry};
    write_ways <= ways_now | (free_way ? 2'b10 : 2'b01);
    write_spill <= probing;
    write_home <= compare_key[8:0];
    previous_row <= write_row;
    previous_ways <= write_ways;
  end

  // OVERFLOW STORE
  // The store takes the key of the next resolve cycle into a search register of its own
  assign search_key_next = advance ? issue_key : resolve_key;
  assign store_insert = store_place;
  assign insert_key = resolve_key;
  assign insert_offset = unique_total[9:0];

  // COUNT AND ERRORS
  // The count plus one waits in a register, so a placed key ends the loop on a select
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      unique_total <= 11'd0;
      unique_next <= 11'd1;
      error_table <= 1'b0;
      error_list <= 1'b0;
      append_valid <= 1'b0;
    end else begin
      if (placed) begin
        unique_total <= unique_next;
        unique_next <= unique_next + 11'd1;
      end
      if (new_key && list_full) begin
        error_list <= 1'b1;
      end
      if (new_probe && set_full && !list_full) begin
        error_table <= 1'b1;
      end
      append_valid <= placed;
    end
  end

  always_ff @(posedge clk) begin
    append_key <= compare_key;
    append_offset <= unique_total[9:0];
  end

  assign idle = !issue_valid && !resolve_valid && normal && !write_enable && !append_valid;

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

  // At most 1,024 keys are listed
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) unique_total <= 11'd1024);

  // The loop is never in two states at once
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) (normal + probe_read + probing) <= 2'd1);

  // A key is placed in one place only, and the store never takes a seventeenth key
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) !(way_insert && store_place));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) store_place |-> !store_full);

endmodule
