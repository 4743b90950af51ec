// Ingress queue that takes up to four keys and a command a cycle in lane order and releases up to two.
module riu_slice_ingress #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst,

  // SLICE INPUT REGISTER
  input  logic [3:0]   key_valid,
  input  logic [111:0] key_data,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_code,

  // RELEASE
  // In relabel the second key goes only to another table bank than the first
  input  logic         bank_rule,
  input  logic [1:0]   take_limit,
  input  logic         cmd_ready,
  output logic [1:0]   head_cmd_code,
  output logic [1:0]   candidate_valid,
  output logic [55:0]  candidate_key,
  output logic [1:0]   pop_valid,
  output logic         cmd_fire,

  // CREDITS
  output logic [1:0]   credit
);

  // Entries beyond the credits hold the one command that can wait in the queue
  localparam int ENTRIES = DEPTH + 1;

  // An entry is {command, key}, and a command keeps its code in the key's low bits
  logic [ENTRIES-1:0][28:0] entry;
  logic [ENTRIES-1:0]       write_place;    // one-hot
  logic [ENTRIES-1:0]       read_place;     // one-hot
  logic [ENTRIES-1:0]       read_place_second;
  logic [4:0]               occupancy;

  // ARRIVING ITEMS
  logic [4:0]               item_valid;
  logic [4:0][28:0]         item;
  logic [4:0][2:0]          item_rank;
  logic [2:0]               item_count;
  logic [4:0][28:0]         ranked;         // arriving items in rank order

  // HEADS
  logic [28:0]              head0_entry;
  logic [28:0]              head1_entry;
  logic [28:0]              head0;
  logic [28:0]              head1;
  logic                     head0_valid;
  logic                     head1_valid;
  logic                     head_cmd;
  logic [2:0]               pop_count;

  // Pointers are one-hot and move by rotation, so no modular sum or decode lies on the release path
  function automatic logic [ENTRIES-1:0] rotate(input logic [ENTRIES-1:0] place, input logic [2:0] step);
    logic [ENTRIES-1:0] result;
    result = place;
    for (int k = 1; k <= 5; k++) begin
      if (step == 3'(k)) begin
        result = (place << k) | (place >> (ENTRIES - k));
      end
    end
    return result;
  endfunction

  // RANK BY LANE
  // Keys take lane order and a command of the same cycle goes after them
  assign item_valid = {cmd_valid, key_valid};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      item[i] = {1'b0, key_data[28*i+:28]};
    end
    item[4] = {1'b1, 26'd0, cmd_code};
  end

  always_comb begin
    item_count = 3'd0;
    for (int i = 0; i < 5; i++) begin
      item_rank[i] = item_count;
      item_count = item_count + {2'd0, item_valid[i]};
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      ranked[k] = 29'd0;
      for (int i = 0; i < 5; i++) begin
        ranked[k] = ranked[k] | ({29{item_valid[i] && (item_rank[i] == 3'(k))}} & item[i]);
      end
    end
  end

  // ENTRY WRITE
  // Entry e takes the item of rank k when the write pointer stands k entries before it, so the
  // select comes from the pointer flops and the late rank only steers the data. Every arriving
  // item is written, and one that leaves in the same cycle is read past at once.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < 5; k++) begin
        if (write_place[(e + ENTRIES - k) % ENTRIES] && (3'(k) < item_count)) begin
          entry[e] <= ranked[k];
        end
      end
    end
  end

  // HEADS
  // An empty queue passes the input register straight through
  assign read_place_second = rotate(read_place, 3'd1);

  always_comb begin
    head0_entry = 29'd0;
    head1_entry = 29'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      head0_entry = head0_entry | ({29{read_place[e]}} & entry[e]);
      head1_entry = head1_entry | ({29{read_place_second[e]}} & entry[e]);
    end
  end

  always_comb begin
    if (occupancy != 5'd0) begin
      head0 = head0_entry;
    end else begin
      head0 = ranked[0];
    end
    if (occupancy > 5'd1) begin
      head1 = head1_entry;
    end else if (occupancy == 5'd1) begin
      head1 = ranked[0];
    end else begin
      head1 = ranked[1];
    end
  end

  assign head0_valid = (occupancy != 5'd0) || (item_valid != 5'd0);
  assign head1_valid = (occupancy > 5'd1) || ((occupancy == 5'd1) && (item_valid != 5'd0)) || (item_count > 3'd1);

  // RELEASE
  // A command leaves alone, so every key before it has left and none after it goes with it
  assign head_cmd = head0_valid && head0[28];
  assign head_cmd_code = head0[1:0];
  assign candidate_valid[0] = head0_valid && !head0[28];
  assign candidate_valid[1] = candidate_valid[0] && head1_valid && !head1[28] && (!bank_rule || (head1[1:0] != head0[1:0]));
  assign candidate_key = {head1[27:0], head0[27:0]};
  assign pop_valid[0] = candidate_valid[0] && (take_limit != 2'd0);
  assign pop_valid[1] = candidate_valid[1] && (take_limit == 2'd2);
  assign cmd_fire = head_cmd && cmd_ready;
  assign pop_count = {2'd0, pop_valid[0]} + {2'd0, pop_valid[1]} + {2'd0, cmd_fire};

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_place <= ENTRIES'(1);
      read_place <= ENTRIES'(1);
      occupancy <= 5'd0;
    end else begin
      write_place <= rotate(write_place, item_count);
      read_place <= rotate(read_place, pop_count);
      occupancy <= occupancy + {2'd0, item_count} - {2'd0, pop_count};
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 2'd0;
    end else begin
      credit <= {pop_valid[1], pop_valid[0] && !pop_valid[1]};
    end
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

  logic [1:0] queued_commands;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued_commands <= 2'd0;
    end else begin
      queued_commands <= queued_commands + {1'b0, cmd_valid} - {1'b0, cmd_fire};
    end
  end

  // Credits keep the keys within DEPTH entries, and at most one command waits
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) {1'b0, occupancy} + {3'd0, item_count} <= 6'(ENTRIES));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) queued_commands + {1'b0, cmd_valid} <= 2'd1 + {1'b0, cmd_fire});
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) {1'b0, occupancy} - {4'd0, queued_commands} <= 6'(DEPTH));

  // The one-hot pointers never point at two entries
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) (read_place & (read_place - ENTRIES'(1))) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) (write_place & (write_place - ENTRIES'(1))) == '0);

endmodule
