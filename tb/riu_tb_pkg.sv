package riu_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_EDGE_COUNT    = 12'h008;
  localparam logic [11:0] ADDR_SLICE_SHIFT   = 12'h00C;
  localparam logic [11:0] ADDR_UNIQUE_COUNT0 = 12'h010;
  localparam logic [11:0] ADDR_BATCH_CYCLES  = 12'h020;
  localparam logic [11:0] ADDR_SENSOR_CTRL   = 12'h024;
  localparam logic [11:0] ADDR_SENSOR_CODE   = 12'h028;
  localparam logic [11:0] ADDR_THROTTLE_MASK = 12'h02C;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h030;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h034;

  // STATUS AND INTERRUPT BITS
  localparam int STATUS_BUSY          = 0;
  localparam int STATUS_DONE          = 1;
  localparam int STATUS_ERR_TABLE     = 2;
  localparam int STATUS_ERR_LIST      = 3;
  localparam int STATUS_START_REFUSED = 4;
  localparam int IRQ_DONE             = 0;
  localparam int IRQ_ALARM            = 1;
  localparam int IRQ_ERROR            = 2;

  // AHB RESPONSES SEEN BY THE BENCH
  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;

  // TABLE SIZES OF THE SPECIFICATION
  localparam int SETS         = 512;
  localparam int WAYS         = 2;
  localparam int STORE_DEPTH  = 16;
  localparam int DISPLACEMENT = 7;
  localparam int LIST_DEPTH   = 1024;
  localparam int MAX_EDGES    = 4096;

  // writable fields of THROTTLE_MASK: HOLD and MASK
  localparam logic [31:0] THROTTLE_MASK_FIELDS = 32'h0000_FF01;

  localparam logic [15:0] LOCAL_NONE = 16'hFFFF;
  localparam logic [31:0] WORD_EMPTY = 32'hFFFF_FFFF;

  // PSEUDO-RANDOM NUMBERS
  // Own generator, so that every simulator draws the same stimulus for a seed
  class riu_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned next32();
      longint unsigned value;
      value = next64();
      return value[63:32];
    endfunction

    // uniform in 0..limit-1
    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return next32() % limit;
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [1:0] two_bits();
      return 2'(next32());
    endfunction

    function logic [127:0] wide();
      return {next64(), next64()};
    endfunction
  endclass

  // ID HELPERS
  function automatic logic [1:0] slice_of(logic [29:0] id, int shift);
    return 2'((id >> shift) & 30'h3);
  endfunction

  function automatic logic [27:0] key_of(logic [29:0] id, int shift);
    logic [29:0] low_mask;
    logic [29:0] upper;
    low_mask = (30'h1 << shift) - 30'h1;
    upper = (id >> (shift + 2)) << shift;
    return 28'(upper | (id & low_mask));
  endfunction

  function automatic logic [29:0] id_of(logic [27:0] key, logic [1:0] slice, int shift);
    logic [29:0] wide_key;
    logic [29:0] low_mask;
    wide_key = {2'b00, key};
    low_mask = (30'h1 << shift) - 30'h1;
    return ((wide_key >> shift) << (shift + 2)) | (30'(slice) << shift) | (wide_key & low_mask);
  endfunction

  // an ID of a given slice and key
  function automatic logic [29:0] make_id(logic [27:0] key, logic [1:0] slice, int shift);
    return id_of(key, slice, shift);
  endfunction

  // BATCH AND REFERENCE MODEL
  // Predicts every output beat and status field from the specification's rules
  class riu_batch;
    string name;
    int edge_count;
    int slice_shift;
    logic [29:0] src [];
    logic [29:0] dst [];

    // stimulus
    logic [127:0] smp_beats [$];

    // prediction
    int unsigned unique_count [4];
    int unsigned base [4];
    bit err_table;
    bit err_list;
    logic [63:0] edge_beats [$];
    logic [127:0] uniq_beats [$];
    int unsigned table_drops;
    int unsigned list_drops;
    int unsigned store_used [4];
    int unsigned displaced [4];

    // table state
    local int offset_map [logic [29:0]];
    local logic [27:0] listed [4][$];
    local int set_fill [4][SETS];

    function new(string name, int edge_count, int slice_shift);
      this.name = name;
      this.edge_count = edge_count;
      this.slice_shift = slice_shift;
      src = new[edge_count];
      dst = new[edge_count];
    endfunction

    function int beat_count();
      return (edge_count + 1) / 2;
    endfunction

    // sampler beats, with noise in the bits that the design ignores
    function void make_beats(riu_random random);
      logic [63:0] lower;
      logic [63:0] upper;
      smp_beats.delete();
      for (int beat = 0; beat < beat_count(); beat++) begin
        lower = {random.two_bits(), dst[2 * beat], random.two_bits(), src[2 * beat]};
        if (2 * beat + 1 < edge_count) begin
          upper = {random.two_bits(), dst[2 * beat + 1], random.two_bits(), src[2 * beat + 1]};
        end else begin
          upper = random.next64();
        end
        smp_beats.push_back({upper, lower});
      end
    endfunction

    // dedup of one key in stream order
    local function void insert(logic [1:0] slice, logic [27:0] key);
      logic [29:0] slice_key;
      int home;
      int placed;
      slice_key = {slice, key};
      if (offset_map.exists(slice_key)) begin
        return;
      end
      if (listed[slice].size() >= LIST_DEPTH) begin
        err_list = 1'b1;
        list_drops++;
        return;
      end
      home = int'(key[8:0]);
      placed = 0;
      if (set_fill[slice][home] < WAYS) begin
        set_fill[slice][home]++;
        placed = 1;
      end else if (store_used[slice] < STORE_DEPTH) begin
        store_used[slice]++;
        placed = 1;
      end else begin
        for (int distance = 1; distance <= DISPLACEMENT; distance++) begin
          if (placed == 0 && set_fill[slice][(home + distance) % SETS] < WAYS) begin
            set_fill[slice][(home + distance) % SETS]++;
            displaced[slice]++;
            placed = 1;
          end
        end
      end
      if (placed == 0) begin
        err_table = 1'b1;
        table_drops++;
        return;
      end
      offset_map[slice_key] = listed[slice].size();
      listed[slice].push_back(key);
    endfunction

    local function logic [15:0] local_id(logic [29:0] id);
      logic [1:0] slice;
      logic [29:0] slice_key;
      slice = slice_of(id, slice_shift);
      slice_key = {slice, key_of(id, slice_shift)};
      if (!offset_map.exists(slice_key)) begin
        return LOCAL_NONE;
      end
      return 16'(base[slice] + offset_map[slice_key]);
    endfunction

    function void predict();
      logic [29:0] lane_id [4];
      logic [15:0] lane_local [4];
      logic [127:0] beat_word;
      int lanes;
      int count;
      offset_map.delete();
      for (int slice = 0; slice < 4; slice++) begin
        listed[slice].delete();
        store_used[slice] = 0;
        displaced[slice] = 0;
        for (int set = 0; set < SETS; set++) begin
          set_fill[slice][set] = 0;
        end
      end
      err_table = 1'b0;
      err_list = 1'b0;
      table_drops = 0;
      list_drops = 0;

      // scatter and dedup, slice streams in beat and lane order
      for (int beat = 0; beat < beat_count(); beat++) begin
        lane_id[0] = src[2 * beat];
        lane_id[1] = dst[2 * beat];
        lanes = 2;
        if (2 * beat + 1 < edge_count) begin
          lane_id[2] = src[2 * beat + 1];
          lane_id[3] = dst[2 * beat + 1];
          lanes = 4;
        end
        for (int lane = 0; lane < lanes; lane++) begin
          insert(slice_of(lane_id[lane], slice_shift), key_of(lane_id[lane], slice_shift));
        end
      end

      // prefix sum
      for (int slice = 0; slice < 4; slice++) begin
        unique_count[slice] = listed[slice].size();
        base[slice] = (slice == 0) ? 0 : base[slice - 1] + unique_count[slice - 1];
      end

      // relabel
      edge_beats.delete();
      for (int beat = 0; beat < beat_count(); beat++) begin
        lane_local[0] = local_id(src[2 * beat]);
        lane_local[1] = local_id(dst[2 * beat]);
        lane_local[2] = LOCAL_NONE;
        lane_local[3] = LOCAL_NONE;
        if (2 * beat + 1 < edge_count) begin
          lane_local[2] = local_id(src[2 * beat + 1]);
          lane_local[3] = local_id(dst[2 * beat + 1]);
        end
        edge_beats.push_back({lane_local[3], lane_local[2], lane_local[1], lane_local[0]});
      end

      // unique list, slice by slice
      uniq_beats.delete();
      for (int slice = 0; slice < 4; slice++) begin
        count = listed[slice].size();
        for (int row = 0; row < (count + 3) / 4; row++) begin
          for (int word = 0; word < 4; word++) begin
            if (4 * row + word < count) begin
              beat_word[32 * word +: 32] = {2'b00, id_of(listed[slice][4 * row + word], 2'(slice), slice_shift)};
            end else begin
              beat_word[32 * word +: 32] = WORD_EMPTY;
            end
          end
          uniq_beats.push_back(beat_word);
        end
      end
    endfunction

    function int unsigned total_unique();
      return unique_count[0] + unique_count[1] + unique_count[2] + unique_count[3];
    endfunction

    function logic [31:0] expected_status_end();
      logic [31:0] status;
      status = 32'h0;
      status[STATUS_DONE] = 1'b1;
      status[STATUS_ERR_TABLE] = err_table;
      status[STATUS_ERR_LIST] = err_list;
      return status;
    endfunction

    function string summary();
      return $sformatf("%s: %0d edges, shift %0d, unique %0d/%0d/%0d/%0d, store %0d/%0d/%0d/%0d, displaced %0d, drops table %0d list %0d",
                       name, edge_count, slice_shift, unique_count[0], unique_count[1], unique_count[2],
                       unique_count[3], store_used[0], store_used[1], store_used[2], store_used[3],
                       displaced[0] + displaced[1] + displaced[2] + displaced[3], table_drops, list_drops);
    endfunction
  endclass

  // THROTTLE MODEL
  // The alarm path one clk edge at a time, as the reference model gives it: the state after an edge
  // from the state after the one before, the capture flop's alarm, the core's copies of MASK and HOLD,
  // and the core control reset at that edge. Every case of the hold table gives one level.
  typedef struct packed {
    logic       captured;
    logic       unmasked;   // mask stage
    logic [7:0] count;      // hold cycles left
    logic       mask;       // core copy of MASK
    logic [7:0] hold;       // core copy of HOLD
    logic       level;      // throttle
  } throttle_state;

  function automatic throttle_state throttle_next(throttle_state last, logic captured, logic mask, logic [7:0] hold,
                                                  logic reset);
    throttle_state next;
    next = '0;
    if (reset) begin
      return next;
    end
    // MASK in the copy stops the hold at the next edge, the mask stage one edge later
    next.level = last.unmasked || (last.count != 8'd0 && !last.mask);
    if (last.mask) begin
      next.count = 8'd0;
    end else if (last.unmasked) begin
      next.count = last.hold;
    end else if (last.count != 8'd0) begin
      next.count = last.count - 8'd1;
    end
    next.unmasked = last.captured && !last.mask;
    next.captured = captured;
    next.mask = mask;
    next.hold = hold;
    return next;
  endfunction

  // STIMULUS BUILDERS

  // edges over a pool of IDs, each ID used at least once when the batch is long enough
  function automatic void fill_from_pool(riu_batch batch, logic [29:0] pool [$], riu_random random);
    int endpoints;
    int order [];
    int swap_index;
    int temporary;
    endpoints = 2 * batch.edge_count;
    order = new[endpoints];
    for (int index = 0; index < endpoints; index++) begin
      order[index] = (index < pool.size()) ? index : int'(random.below(pool.size()));
    end
    for (int index = endpoints - 1; index > 0; index--) begin
      swap_index = int'(random.below(index + 1));
      temporary = order[index];
      order[index] = order[swap_index];
      order[swap_index] = temporary;
    end
    for (int edge_index = 0; edge_index < batch.edge_count; edge_index++) begin
      batch.src[edge_index] = pool[order[2 * edge_index]];
      batch.dst[edge_index] = pool[order[2 * edge_index + 1]];
    end
  endfunction

  // unique random IDs, an equal share in each slice
  function automatic void uniform_pool(ref logic [29:0] pool [$], input int count, input int shift, input riu_random random);
    bit used [logic [29:0]];
    logic [29:0] id;
    pool.delete();
    while (pool.size() < count) begin
      id = make_id(28'(random.next32()), 2'(pool.size() % 4), shift);
      if (!used.exists(id)) begin
        used[id] = 1'b1;
        pool.push_back(id);
      end
    end
  endfunction

  // unique random IDs with random slices
  function automatic void random_pool(ref logic [29:0] pool [$], input int count, input riu_random random);
    bit used [logic [29:0]];
    logic [29:0] id;
    pool.delete();
    while (pool.size() < count) begin
      id = 30'(random.next32());
      if (!used.exists(id)) begin
        used[id] = 1'b1;
        pool.push_back(id);
      end
    end
  endfunction

endpackage
