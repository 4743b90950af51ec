// Relabel reassembly at mid-spine: route queue, response queues, edge-order beats and the edge output.
module riu_spine_reassembly (
  input  logic         clk,
  input  logic         core_rst,

  // ROUTE OF AN ISSUED BEAT
  input  logic         route_push,
  input  logic [7:0]   route_slice,
  input  logic         route_upper,
  input  logic         route_last,
  input  logic         route_quiet,

  // RELEASES TO THE ISSUE COUNTERS
  output logic [11:0]  response_release,
  output logic         route_release,

  // FROM THE SLICES
  input  logic [7:0]   slice_resp_valid,
  input  logic [127:0] slice_resp_id,

  // UNIQUE COUNTS OF THE BATCH, for the round-trip check alone
  input  logic [43:0]  unique_count,

  // LOCAL EDGES
  output logic         edge_valid,
  output logic [63:0]  edge_data,
  output logic         edge_last,
  input  logic         edge_ready,
  output logic         edge_finished   // registered by the pins, the cycle after the last beat
);

  logic         edge_done;
  logic [7:0]  stored_slice [15];
  logic [14:0] stored_upper;
  logic [14:0] stored_last;
  logic [7:0]  next_slice;
  logic [3:0]  next_lane_valid;
  logic [11:0] next_count;
  logic [7:0]  next_rank;
  logic        next_last;
  logic [3:0]  route_lane_valid;
  logic [11:0] route_count;
  logic [7:0]  route_rank;
  logic [3:0]  store_write_pointer;
  logic [3:0]  store_read_pointer;
  logic [3:0]  stored;
  logic        store_push;
  logic        head_valid;
  logic [7:0]  head_slice;
  logic [7:0]  head_rank;
  logic [3:0]  head_lane_valid;
  logic [11:0] head_count;
  logic        head_last;
  logic [4:0]  response_level [4];
  logic [63:0] response_window [4];
  logic [2:0]  pop_count [4];
  logic [3:0]  response_ready;
  logic        assemble;
  logic [63:0] beat;
  logic        skid_valid;
  logic        edge_loaded;
  logic [63:0] skid_data;
  logic [63:0] data_next;
  logic [63:0] data_if_held;
  logic        skid_last;
  logic        output_stall;

  // ROUTE QUEUE
  // The head entry sits in its own register, so the lane selects come straight from flops.
  // A route is written to the store whenever the head is taken; it counts only if the head stays.
  // The issue holds at most 16 routes (the route counter's depth), and frees an entry only a cycle
  // after its beat is assembled, so the queue never holds more than 16: the head and 15 store slots.
  // The pointers therefore wrap from slot 14 to slot 0, and the count of stored routes needs 4 bits.
  assign store_push = route_push && head_valid && !(assemble && (stored == 4'd0));

  always_ff @(posedge clk) begin
    if (route_push && head_valid) begin
      stored_slice[store_write_pointer] <= route_slice;
      stored_upper[store_write_pointer] <= route_upper;
      stored_last[store_write_pointer] <= route_last;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      store_write_pointer <= 4'd0;
      store_read_pointer <= 4'd0;
      stored <= 4'd0;
      head_valid <= 1'b0;
    end else begin
      if (store_push) begin
        store_write_pointer <= (store_write_pointer == 4'd14) ? 4'd0 : store_write_pointer + 4'd1;
      end
      if (assemble && (stored != 4'd0)) begin
        store_read_pointer <= (store_read_pointer == 4'd14) ? 4'd0 : store_read_pointer + 4'd1;
      end
      stored <= stored + {3'd0, store_push} - {3'd0, assemble && (stored != 4'd0)};
      if (assemble) begin
        head_valid <= (stored != 4'd0) || route_push;
      end else if (route_push) begin
        head_valid <= 1'b1;
      end
    end
  end

  // The store keeps slice bits alone, and both candidates for the head are decoded before the choice
  assign next_slice = stored_slice[store_read_pointer];
  assign next_last = stored_last[store_read_pointer];

  riu_spine_lanes u_next_lanes (
    .slice      (next_slice),
    .upper      (stored_upper[store_read_pointer]),
    .lane_valid (next_lane_valid),
    .count      (next_count),
    .rank       (next_rank)
  );

  riu_spine_lanes u_route_lanes (
    .slice      (route_slice),
    .upper      (route_upper),
    .lane_valid (route_lane_valid),
    .count      (route_count),
    .rank       (route_rank)
  );

  always_ff @(posedge clk) begin
    if (assemble && (stored != 4'd0)) begin
      head_slice <= next_slice;
      head_rank <= next_rank;
      head_lane_valid <= next_lane_valid;
      head_count <= next_count;
      head_last <= next_last;
    end else if (route_push && (!head_valid || assemble)) begin
      head_slice <= route_slice;
      head_rank <= route_rank;
      head_lane_valid <= route_lane_valid;
      head_count <= route_count;
      head_last <= route_last;
    end
  end

  // RESPONSE QUEUES
  for (genvar s = 0; s < 4; s++) begin : g_response
    riu_spine_response u_response (
      .clk        (clk),
      .core_rst   (core_rst),
      .resp_valid (slice_resp_valid[2*s+:2]),
      .resp_id    (slice_resp_id[32*s+:32]),
      .pop_count  (pop_count[s]),
      .level      (response_level[s]),
      .window     (response_window[s])
    );
  end

  // ASSEMBLY
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      response_ready[s] = ({2'd0, head_count[3*s+:3]} <= response_level[s]);
    end
  end

  assign assemble = head_valid && (&response_ready) && !skid_valid;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pop_count[s] = assemble ? head_count[3*s+:3] : 3'd0;
    end
  end

  // Lanes that the beat leaves unused carry the empty local ID
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (head_lane_valid[l]) begin
        beat[16*l+:16] = response_window[head_slice[2*l+:2]][16*head_rank[2*l+:2]+:16];
      end else begin
        beat[16*l+:16] = 16'hFFFF;
      end
    end
  end

  // RELEASES
  always_ff @(posedge clk) begin
    if (core_rst) begin
      response_release <= 12'd0;
      route_release <= 1'b0;
    end else begin
      response_release <= {pop_count[3], pop_count[2], pop_count[1], pop_count[0]};
      route_release <= assemble;
    end
  end

  // EDGE OUTPUT
  // A skid register takes the beat when the output stalls, so edge_ready drives only the output stage
  assign output_stall = edge_loaded && !edge_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      edge_loaded <= 1'b0;
      edge_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_stall) begin
      if (assemble) begin
        skid_valid <= 1'b1;
      end
    end else if (skid_valid) begin
      edge_loaded <= 1'b1;
      edge_last <= skid_last;
      skid_valid <= 1'b0;
    end else begin
      edge_loaded <= assemble;
      if (assemble) begin
        edge_last <= head_last;
      end
    end
  end

  // The data is not defined while the core data reset is asserted, so it takes no reset, and the late
  // ready only picks between the two words formed in advance for its 64 flops
  assign data_next = skid_valid ? skid_data : assemble ? beat : edge_data;
  assign data_if_held = edge_loaded ? edge_data : data_next;

  always_ff @(posedge clk) begin
    edge_data <= edge_ready ? data_next : data_if_held;
  end

  // The synchronous reset clears the valid flop only at the next edge, so the synchronized reset also
  // gates it, and no beat transfers in a cycle in which the core data reset is asserted
  assign edge_valid = edge_loaded && !core_rst;

  // The skid register loads every assembled beat and counts only when the output stalls
  always_ff @(posedge clk) begin
    if (assemble) begin
      skid_data <= beat;
      skid_last <= head_last;
    end
  end

  assign edge_done = edge_valid && edge_ready && edge_last;

  // The sequencer takes the end a cycle later from this flop, which stands by the pins
  always_ff @(posedge clk) begin
    if (core_rst) begin
      edge_finished <= 1'b0;
    end else begin
      edge_finished <= edge_done;
    end
  end

  // RELABEL ROUND-TRIP CHECK
  // A beat issued into an empty relabel pipeline, with at most two keys for each slice, meets no contention
  // but a bank conflict, which costs one cycle and still fits. Its local IDs must reach the reassembled beat
  // register at most 7 cycles after it entered the landing register. The route copy is loaded with the
  // landing register and seen a cycle later, so the count starts at 2 and equals the cycle of the beat
  // register when the beat is assembled.
  localparam logic [5:0]  ROUND_TRIP = 6'd7;
  localparam logic [5:0]  SLOW_PATH_MOST = 6'd32;   // two lookups, each holding the lanes 2 + 2 * 7 cycles
  localparam logic [10:0] SPILL_LEAST = 11'd19;     // two home ways, 16 store entries and the displaced key

  logic       probe_armed = 1'b0;
  logic       probe_start;
  logic       probe_pending;
  logic [5:0] probe_age;
  logic [3:0] light_load;
  logic [3:0] spill_possible;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      light_load[s] = (route_count[3*s+:3] <= 3'd2) && (response_level[s] == 5'd0);
      spill_possible[s] = (unique_count[11*s+:11] >= SPILL_LEAST);
    end
  end

  assign probe_start = route_push && route_quiet && !head_valid && (&light_load) && !skid_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      probe_pending <= 1'b0;
      probe_age <= 6'd0;
    end else if (probe_start) begin
      probe_pending <= 1'b1;
      probe_age <= 6'd2;
    end else if (assemble) begin
      probe_pending <= 1'b0;
    end else if (probe_pending && (probe_age != 6'd63)) begin
      probe_age <= probe_age + 6'd1;
    end
  end

  // The check is armed by the first core reset, so a power-up state from before any reset is not judged.
  // Only a reset known to be high arms it, and it stays off while the reset is unknown.
  always_ff @(posedge clk) begin
    if (core_rst === 1'b1) begin
      probe_armed <= 1'b1;
    end
  end

  // A slow-path lookup holds its slice's lanes, but the slice's ports show neither its spill flags nor
  // its probes. A set spills only after both of its ways and the whole overflow store are taken, so a
  // slice with fewer than 19 unique keys has no spilled set and is held to the 7 cycles. Only a slice
  // that may hold one may answer later, within two slow-path lookups.
  relabel_round_trip : assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || probe_armed !== 1'b1)
    (probe_pending && (probe_age >= ROUND_TRIP) && !assemble) |-> (&(response_ready | spill_possible)));

  relabel_slow_path : assert property (@(posedge clk) disable iff (core_rst !== 1'b0 || probe_armed !== 1'b1)
    (probe_pending && (probe_age >= ROUND_TRIP + SLOW_PATH_MOST)) |-> assemble);

endmodule
