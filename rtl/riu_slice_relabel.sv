// Relabel lanes: two table lookups a cycle, with store search, neighbour probes and base add, answered in arrival order.
module riu_slice_relabel (
  input  logic         clk,
  input  logic         rst,
  input  logic         active,
  input  logic [11:0]  base,

  // KEYS FROM THE QUEUE
  input  logic [1:0]   candidate_valid,
  input  logic [55:0]  candidate_key,
  input  logic [1:0]   pop_valid,
  output logic         stall,
  output logic         busy,

  // TABLE LANES
  output logic [1:0]   read_enable,
  output logic [17:0]  read_set,
  input  logic [127:0] read_row,
  input  logic [3:0]   read_ways,
  input  logic [1:0]   read_spill,

  // OVERFLOW STORE
  output logic [55:0]  search_key_next,
  input  logic [1:0]   store_hit,
  input  logic [19:0]  store_offset,

  // RESPONSES
  output logic [1:0]   resp_valid,
  output logic [31:0]  resp_id
);

  localparam logic [1:0] LOOKUP        = 2'd0;
  localparam logic [1:0] PROBE_READ    = 2'd1;
  localparam logic [1:0] PROBE_COMPARE = 2'd2;
  localparam logic [1:0] ANSWER        = 2'd3;

  logic [1:0]        lane_valid;
  logic [1:0][27:0]  lane_key;
  logic [1:0]        state;
  logic              probe_lane;
  logic [2:0]        distance;
  logic [8:0]        probe_set;
  logic              second_waiting;
  logic [1:0][15:0]  result;

  logic [1:0]        hit;
  logic [1:0]        found;
  logic [1:0][15:0]  local_id;
  logic [1:0]        slow;
  logic              needs_stop;
  logic              probe_full;
  logic              probe_finish;
  logic              respond;

  // LANE COMPARE
  // Lane j compares at displacement 0, or at the probe distance while it is being probed
  for (genvar j = 0; j < 2; j++) begin : g_lane
    logic [2:0]  expected_distance;
    logic [1:0]  way_hit;
    logic [9:0]  way_offset;
    logic [12:0] way_sum;
    logic [12:0] store_sum;

    assign expected_distance = ((state == PROBE_COMPARE) && (probe_lane == 1'(j))) ? distance : 3'd0;

    riu_slice_match u_match (
      .way_tags     ({read_row[64*j+45+:19], read_row[64*j+32+:3], read_row[64*j+13+:19], read_row[64*j+:3]}),
      .way_valid    (read_ways[2*j+:2]),
      .tag          (lane_key[j][27:9]),
      .displacement (expected_distance),
      .hit          (way_hit)
    );

    // Both sums are formed before the hit is known
    assign hit[j] = |way_hit;
    assign way_offset = way_hit[1] ? read_row[64*j+35+:10] : read_row[64*j+3+:10];
    assign way_sum = {1'b0, base} + {3'd0, way_offset};
    assign store_sum = {1'b0, base} + {3'd0, store_offset[10*j+:10]};
    assign found[j] = hit[j] || store_hit[j];
    assign local_id[j] = hit[j] ? {3'd0, way_sum} : store_hit[j] ? {3'd0, store_sum} : 16'hFFFF;
    assign slow[j] = lane_valid[j] && !found[j] && read_spill[j];
  end

  // The store keeps its own copy of the lane keys, loaded with them
  assign search_key_next = ((state == LOOKUP) && !needs_stop) ? candidate_key : {lane_key[1], lane_key[0]};

  // STALL
  // Only a lane on the slow path holds both lanes, so answers keep their order: its key is in
  // neither its home set nor the overflow store, and its home set has spilled. A key found at
  // home or in the store is answered at once, whatever its set's spill flag.
  assign needs_stop = (state == LOOKUP) && (slow != 2'b00);
  assign stall = (state != LOOKUP) || needs_stop;
  assign busy = (lane_valid != 2'b00) || (state != LOOKUP);

  // PROBE
  // A probe ends on a hit, on a set with a free way, since no key of this home lies beyond it, or at distance 7
  assign probe_full = &read_ways[2*probe_lane+:2];
  assign probe_finish = (state == PROBE_COMPARE) && (hit[probe_lane] || !probe_full || (distance == 3'd7));

  // TABLE READS
  // Reads go out for the queue heads before the stall is known, and are dropped when the heads stay
  always_comb begin
    if (state == PROBE_READ) begin
      read_enable = probe_lane ? 2'b10 : 2'b01;
      read_set = {probe_set, probe_set};
    end else begin
      read_enable = (state == LOOKUP) && active ? candidate_valid : 2'b00;
      read_set = {candidate_key[36:28], candidate_key[8:0]};
    end
  end

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 2'b00;
    end else if ((state == LOOKUP) && !needs_stop) begin
      lane_valid <= active ? pop_valid : 2'b00;
    end else if (state == ANSWER) begin
      lane_valid <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == LOOKUP) && !needs_stop) begin
      lane_key <= candidate_key;
    end
  end

  // SLOW PATH
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LOOKUP;
    end else begin
      case (state)
        LOOKUP: begin
          if (needs_stop) begin
            state <= PROBE_READ;
          end
        end
        PROBE_READ: begin
          state <= PROBE_COMPARE;
        end
        PROBE_COMPARE: begin
          if (probe_finish) begin
            state <= (!probe_lane && second_waiting) ? PROBE_READ : ANSWER;
          end else begin
            state <= PROBE_READ;
          end
        end
        ANSWER: begin
          state <= LOOKUP;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (needs_stop) begin
      second_waiting <= slow[1];
      probe_lane <= !slow[0];
      distance <= 3'd1;
      probe_set <= (slow[0] ? lane_key[0][8:0] : lane_key[1][8:0]) + 9'd1;
    end else if (probe_finish) begin
      probe_lane <= 1'b1;
      distance <= 3'd1;
      probe_set <= lane_key[1][8:0] + 9'd1;
    end else if (state == PROBE_COMPARE) begin
      distance <= distance + 3'd1;
      probe_set <= probe_set + 9'd1;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (needs_stop || (probe_finish && (probe_lane == 1'(j)))) begin
        result[j] <= local_id[j];
      end
    end
  end

  // RESPONSE REGISTER
  // Lane 0 always carries the older answer, so a single answer is on lane 0
  assign respond = ((state == LOOKUP) && !needs_stop && (lane_valid != 2'b00)) || (state == ANSWER);

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid <= 2'b00;
    end else begin
      resp_valid <= respond ? lane_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_id <= 32'd0;
    end else if (respond) begin
      resp_id <= (state == ANSWER) ? {result[1], result[0]} : {local_id[1], local_id[0]};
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

  logic [7:0] taken;
  logic [7:0] answered;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 8'd0;
      answered <= 8'd0;
    end else begin
      if ((state == LOOKUP) && !needs_stop && active) begin
        taken <= taken + {7'd0, pop_valid[0]} + {7'd0, pop_valid[1]};
      end
      answered <= answered + {7'd0, resp_valid[0]} + {7'd0, resp_valid[1]};
    end
  end

  // Answers leave in order, lane 0 first, and at most four lookups are open between the lanes and the response register
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) resp_valid != 2'b10);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) 8'(taken - answered) <= 8'd4);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) lane_valid != 2'b10);

  // Keys leave the queue only while the lanes can take them
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) (active && (pop_valid != 2'b00)) |-> !stall);

  // Lanes whose keys are all found at home or in the store never stall, and a stall always probes
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1)
    ((state == LOOKUP) && ((lane_valid & ~found) == 2'b00)) |-> !stall);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) needs_stop |=> (state == PROBE_READ));

endmodule
