// Unique-list readout: pulls each slice's rows in turn, rebuilds the 30-bit IDs and pads each slice's last beat.
module riu_spine_unique (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_mode,

  // BATCH
  input  logic         unique_mode,
  input  logic [43:0]  unique_count,
  input  logic [27:0]  low_mask,
  input  logic [28:0]  shift_select,

  // SLICES
  output logic [3:0]   pull,
  input  logic [3:0]   slice_ulist_valid,
  input  logic [447:0] slice_ulist_data,

  // UNIQUE LIST
  output logic         uniq_valid,
  output logic [127:0] uniq_data,
  output logic         uniq_last,
  input  logic         uniq_ready,
  output logic         unique_finished   // registered by the pins, the cycle after the list ends
);

  localparam logic [3:0] BUFFER_DEPTH = 4'd8;

  logic [8:0]   rows [4];
  logic [3:0]   last_mask [4];
  logic [3:0]   nonempty;
  logic [1:0]   last_slice;
  logic [2:0]   pull_slice;
  logic         slice_loaded;
  logic [8:0]   rows_left;
  logic         slice_end;
  logic         pull_now;
  logic [3:0]   allocated;
  logic         unique_done;
  logic [127:0] data_if_ready;
  logic [127:0] data_if_held;
  logic [3:0]   allocated_pulled;
  logic [3:0]   allocated_if_ready;
  logic [3:0]   allocated_if_held;
  logic         read_now;
  logic         return_valid;
  logic [119:0] return_data;
  logic [111:0] return_merge;
  logic [1:0]   return_slice;
  logic [119:0] return_id;
  logic [2:0]   pull_pointer;
  logic [2:0]   return_pointer;
  logic [2:0]   read_pointer;
  logic [4:0]   meta [8];
  logic [7:0]   filled;
  logic [7:0]   entry_clk;
  logic [119:0] entry_data [8];
  logic [119:0] read_data;
  logic [4:0]   read_meta;
  logic [29:0]  low_field;
  logic [29:0]  slice_field;
  logic [29:0]  upper_field;
  logic [29:0]  high_field;
  logic [27:0]  word_key;
  logic [127:0] padded;
  logic         uniq_loaded;

  // ROWS PER SLICE
  // The counts hold still from the prefix sum on, so these decodes are registered
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      rows[s] <= 9'((unique_count[11*s+:11] + 11'd3) >> 2);
      nonempty[s] <= (unique_count[11*s+:11] != 11'd0);
      case (unique_count[11*s+:2])
        2'd1: last_mask[s] <= 4'b0001;
        2'd2: last_mask[s] <= 4'b0011;
        2'd3: last_mask[s] <= 4'b0111;
        default: last_mask[s] <= 4'b1111;
      endcase
    end
    if (unique_count[43:33] != 11'd0) begin
      last_slice <= 2'd3;
    end else if (unique_count[32:22] != 11'd0) begin
      last_slice <= 2'd2;
    end else if (unique_count[21:11] != 11'd0) begin
      last_slice <= 2'd1;
    end else begin
      last_slice <= 2'd0;
    end
  end

  // PULLS
  // Slices are read in order, each from row 0, and a slice with no unique IDs is skipped
  assign slice_end = (rows_left == 9'd1);
  assign pull_now = unique_mode && slice_loaded && !pull_slice[2] && (rows_left != 9'd0) && (allocated != BUFFER_DEPTH);

  always_ff @(posedge clk) begin
    if (core_rst || !unique_mode) begin
      pull_slice <= 3'd0;
      slice_loaded <= 1'b0;
      rows_left <= 9'd0;
    end else if (!slice_loaded) begin
      rows_left <= rows[pull_slice[1:0]];
      slice_loaded <= 1'b1;
    end else if (rows_left == 9'd0) begin
      if (!pull_slice[2]) begin
        pull_slice <= pull_slice + 3'd1;
        slice_loaded <= 1'b0;
      end
    end else if (pull_now) begin
      rows_left <= rows_left - 9'd1;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pull[s] = pull_now && (pull_slice[1:0] == 2'(s));
    end
  end

  // ROW RETURN REGISTER
  // Rows come back in pull order, since every slice answers a pull after the same number of cycles
  always_comb begin
    return_merge = 112'd0;
    for (int s = 0; s < 4; s++) begin
      if (slice_ulist_valid[s]) begin
        return_merge = return_merge | slice_ulist_data[112*s+:112];
      end
    end
  end

  assign return_slice = {slice_ulist_valid[3] || slice_ulist_valid[2], slice_ulist_valid[3] || slice_ulist_valid[1]};

  // ID REBUILD
  // The slice bits go back in at SLICE_SHIFT
  assign low_field = {2'b00, low_mask};
  assign slice_field = {1'b0, shift_select};
  assign upper_field = {shift_select, 1'b0};
  assign high_field = ~(low_field | slice_field | upper_field);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      word_key = return_merge[28*w+:28];
      return_id[30*w+:30] = (low_field & {2'b00, word_key}) | (slice_field & {30{return_slice[0]}}) | (upper_field & {30{return_slice[1]}}) | (high_field & {word_key, 2'b00});
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |slice_ulist_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= return_id;
  end

  // READOUT BUFFER
  // The output ready arrives late, so it only picks between two counts formed in advance
  assign read_now = filled[read_pointer] && (!uniq_loaded || uniq_ready);
  assign allocated_pulled = allocated + {3'd0, pull_now};
  assign allocated_if_ready = filled[read_pointer] ? (allocated_pulled - 4'd1) : allocated_pulled;
  assign allocated_if_held = (filled[read_pointer] && !uniq_loaded) ? (allocated_pulled - 4'd1) : allocated_pulled;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      allocated <= 4'd0;
      pull_pointer <= 3'd0;
      return_pointer <= 3'd0;
      read_pointer <= 3'd0;
      filled <= 8'd0;
    end else begin
      allocated <= uniq_ready ? allocated_if_ready : allocated_if_held;
      if (pull_now) begin
        pull_pointer <= pull_pointer + 3'd1;
      end
      if (return_valid) begin
        return_pointer <= return_pointer + 3'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 3'd1;
      end
      for (int e = 0; e < 8; e++) begin
        if (return_valid && (return_pointer == 3'(e))) begin
          filled[e] <= 1'b1;
        end else if (read_now && (read_pointer == 3'(e))) begin
          filled[e] <= 1'b0;
        end
      end
    end
  end

  // Row tag: last row of the list, word mask
  always_ff @(posedge clk) begin
    if (pull_now) begin
      meta[pull_pointer] <= {slice_end && (pull_slice[1:0] == last_slice), slice_end ? last_mask[pull_slice[1:0]] : 4'b1111};
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    riu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (return_valid && (return_pointer == 3'(e))),
      .test_en   (test_mode),
      .gated_clk (entry_clk[e])
    );

    logic [119:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= return_data;
    end

    assign entry_data[e] = stored;
  end

  // PADDING
  // Words past the slice's count are empty
  assign read_data = entry_data[read_pointer];
  assign read_meta = meta[read_pointer];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      padded[32*w+:32] = read_meta[w] ? {2'b00, read_data[30*w+:30]} : 32'hFFFF_FFFF;
    end
  end

  // UNIQUE OUTPUT
  always_ff @(posedge clk) begin
    if (core_rst) begin
      uniq_loaded <= 1'b0;
      uniq_last <= 1'b0;
    end else if (!uniq_loaded || uniq_ready) begin
      uniq_loaded <= read_now;
      if (read_now) begin
        uniq_last <= read_meta[4];
      end
    end
  end

  // The data is not defined while the core data reset is asserted, so it takes no reset, and the late
  // ready only picks between the two words formed in advance for its 128 flops
  assign data_if_ready = filled[read_pointer] ? padded : uniq_data;
  assign data_if_held = (filled[read_pointer] && !uniq_loaded) ? padded : uniq_data;

  always_ff @(posedge clk) begin
    uniq_data <= uniq_ready ? data_if_ready : data_if_held;
  end

  // The synchronized reset also gates the valid flop, so no beat transfers in the first reset cycle
  assign uniq_valid = uniq_loaded && !core_rst;

  // An empty list ends at once, with no beat
  assign unique_done = (uniq_valid && uniq_ready && uniq_last) || (unique_mode && (nonempty == 4'd0));

  // The sequencer takes the end a cycle later from this flop, which stands by the pins
  always_ff @(posedge clk) begin
    if (core_rst) begin
      unique_finished <= 1'b0;
    end else begin
      unique_finished <= unique_done;
    end
  end

endmodule
