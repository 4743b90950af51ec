// Batch sequencer that steps the data path through scatter, drain, prefix sum, relabel and unique list.
module riu_sequencer (
  input  logic        clk,
  input  logic        core_rst,

  // START REQUEST
  input  logic        start_req,
  input  logic [12:0] start_edge_count,
  input  logic [4:0]  start_slice_shift,

  // SLICE STATUS
  input  logic [3:0]  slice_busy,
  input  logic [43:0] slice_unique_count,
  input  logic [3:0]  slice_err_table,
  input  logic [3:0]  slice_err_list,

  // DATA PATH EVENTS
  input  logic        last_issued,
  input  logic        edge_finished,    // the last edge beat transferred at the last edge
  input  logic        unique_finished,  // the unique list ended at the last edge

  // COMMANDS
  output logic        cmd_valid,
  output logic [1:0]  cmd_code,

  // PHASES
  output logic        batch_load,
  output logic        scatter_mode,
  output logic        relabel_mode,
  output logic        unique_mode,

  // BATCH SETTINGS
  output logic [11:0] batch_beats,
  output logic        batch_odd,
  output logic [27:0] batch_low_mask,
  output logic [28:0] batch_shift_select,
  output logic [47:0] slice_base,
  output logic [43:0] batch_unique_count,

  // STATUS
  output logic        stat_busy,
  output logic        stat_done,
  output logic        stat_err_table,
  output logic        stat_err_list,
  output logic        stat_start_refused,
  output logic [43:0] stat_unique_count,
  output logic [31:0] stat_batch_cycles
);

  localparam logic [1:0] CMD_START       = 2'd0;
  localparam logic [1:0] CMD_SCATTER_END = 2'd1;
  localparam logic [1:0] CMD_RELABEL     = 2'd2;
  localparam logic [1:0] CMD_UNIQUE      = 2'd3;

  // Busy from an earlier batch can still be low when SCATTER_END leaves, so drain waits out the round trip first
  localparam logic [3:0] DRAIN_WAIT = 4'd8;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SCATTER,
    PHASE_DRAIN,
    PHASE_PREFIX,
    PHASE_RELABEL,
    PHASE_UNIQUE
  } phase_t;

  phase_t      phase;
  phase_t      phase_now;
  logic        relabel_ends;
  logic        unique_ends;
  logic        cmd_valid_held;
  logic [1:0]  cmd_code_held;
  logic        stat_busy_held;
  logic        stat_done_held;
  logic [35:0] base_sum;
  logic        start_ok;
  logic        accept;
  logic [3:0]  drain_count;
  logic [10:0] count0;
  logic [10:0] count1;
  logic [10:0] count2;
  logic [11:0] base1;
  logic [11:0] base2;
  logic [11:0] base3;
  logic [3:0]  slice_started;
  logic [3:0]  slice_current;

  // START CHECK
  assign start_ok = (start_edge_count != 13'd0) && (start_edge_count <= 13'd4096) && (start_slice_shift <= 5'd28);
  assign accept = start_req && (phase_now == PHASE_IDLE) && start_ok;

  // PREFIX SUM
  assign count0 = slice_unique_count[10:0];
  assign count1 = slice_unique_count[21:11];
  assign count2 = slice_unique_count[32:22];
  assign base1 = {1'b0, count0};
  assign base2 = {1'b0, count0} + {1'b0, count1};
  assign base3 = {1'b0, count0} + {1'b0, count1} + {1'b0, count2};

  // The sums are registered every cycle beside the counts' own register, since the counts stand still
  // from the cycle in which every slice is idle until the bases are taken a cycle after it
  always_ff @(posedge clk) begin
    base_sum <= {base3, base2, base1};
  end

  // LINK ENDS
  // The link units register the last beat's transfer by their pins, so their late ready does not cross
  // the die to this register in the same cycle. The phase, command and status that the transfer sets
  // are formed here from that flag, so every output is what it would be had the transfer been seen
  // directly, cycle for cycle.
  assign relabel_ends = (phase == PHASE_RELABEL) && edge_finished;
  assign unique_ends = (phase == PHASE_UNIQUE) && unique_finished;
  assign phase_now = relabel_ends ? PHASE_UNIQUE : unique_ends ? PHASE_IDLE : phase;
  assign cmd_valid = cmd_valid_held || relabel_ends;
  assign cmd_code = relabel_ends ? CMD_UNIQUE : cmd_code_held;
  assign stat_busy = stat_busy_held && !unique_ends;
  assign stat_done = stat_done_held || unique_ends;

  // PHASE SEQUENCE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      phase <= PHASE_IDLE;
      cmd_valid_held <= 1'b0;
      cmd_code_held <= CMD_START;
      drain_count <= 4'd0;
      stat_done_held <= 1'b0;
      stat_start_refused <= 1'b0;
      stat_busy_held <= 1'b0;
    end else begin
      phase <= phase_now;
      cmd_valid_held <= 1'b0;
      cmd_code_held <= cmd_code;
      stat_done_held <= stat_done;
      stat_busy_held <= stat_busy;
      if (start_req) begin
        stat_start_refused <= !accept;
      end
      case (phase_now)
        PHASE_IDLE: begin
          if (accept) begin
            phase <= PHASE_SCATTER;
            cmd_valid_held <= 1'b1;
            cmd_code_held <= CMD_START;
            stat_done_held <= 1'b0;
            stat_busy_held <= 1'b1;
          end
        end
        PHASE_SCATTER: begin
          if (last_issued) begin
            phase <= PHASE_DRAIN;
            cmd_valid_held <= 1'b1;
            cmd_code_held <= CMD_SCATTER_END;
            drain_count <= 4'd0;
          end
        end
        PHASE_DRAIN: begin
          if (drain_count != DRAIN_WAIT) begin
            drain_count <= drain_count + 4'd1;
          end else if (slice_busy == 4'd0) begin
            phase <= PHASE_PREFIX;
          end
        end
        PHASE_PREFIX: begin
          phase <= PHASE_RELABEL;
          cmd_valid_held <= 1'b1;
          cmd_code_held <= CMD_RELABEL;
        end
        PHASE_RELABEL, PHASE_UNIQUE: begin
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign batch_load = cmd_valid && (cmd_code == CMD_START);
  assign scatter_mode = (phase_now == PHASE_SCATTER);
  assign relabel_mode = (phase_now == PHASE_RELABEL);
  assign unique_mode = (phase_now == PHASE_UNIQUE) && !cmd_valid;

  // BATCH COPIES
  always_ff @(posedge clk) begin
    if (core_rst) begin
      batch_beats <= 12'd0;
      batch_odd <= 1'b0;
      batch_low_mask <= 28'd0;
      batch_shift_select <= 29'd0;
    end else if (accept) begin
      batch_beats <= start_edge_count[12:1] + {11'd0, start_edge_count[0]};
      batch_odd <= start_edge_count[0];
      for (int i = 0; i < 28; i++) begin
        batch_low_mask[i] <= (5'(i) < start_slice_shift);
      end
      for (int i = 0; i < 29; i++) begin
        batch_shift_select[i] <= (5'(i) == start_slice_shift);
      end
    end
  end

  // BASES AND COUNTS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      slice_base <= 48'd0;
      batch_unique_count <= 44'd0;
    end else if (phase_now == PHASE_PREFIX) begin
      slice_base <= {base_sum, 12'd0};
      batch_unique_count <= slice_unique_count;
    end
  end

  // BATCH CYCLES
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stat_batch_cycles <= 32'd0;
    end else if (accept) begin
      stat_batch_cycles <= 32'd0;
    end else if (phase_now != PHASE_IDLE) begin
      stat_batch_cycles <= stat_batch_cycles + 32'd1;
    end
  end

  // SLICE STATUS OF THIS BATCH
  // A slice's counts and errors still show the last batch until it has taken START, and they clear a
  // cycle after its busy rises. So each slice's status counts from the second cycle after its busy is
  // seen, and reads as the cleared value before, as an accepted start requires.
  always_ff @(posedge clk) begin
    if (core_rst || accept) begin
      slice_started <= 4'd0;
      slice_current <= 4'd0;
    end else begin
      slice_started <= slice_started | slice_busy;
      slice_current <= slice_started;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (core_rst || accept) begin
      stat_err_table <= 1'b0;
      stat_err_list <= 1'b0;
    end else begin
      stat_err_table <= |(slice_err_table & slice_current);
      stat_err_list <= |(slice_err_list & slice_current);
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      stat_unique_count[11*s+:11] = slice_current[s] ? slice_unique_count[11*s+:11] : 11'd0;
    end
  end

  // ASSERTIONS
  // The bases come from sums registered a cycle before the prefix phase, so the counts must not move
  // between that cycle and the prefix phase
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (phase_now == PHASE_PREFIX) |-> (slice_unique_count == $past(slice_unique_count)));

endmodule
