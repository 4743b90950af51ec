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
  input  logic        edge_done,
  input  logic        unique_done,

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
  logic        start_ok;
  logic        accept;
  logic [3:0]  drain_count;
  logic [10:0] count0;
  logic [10:0] count1;
  logic [10:0] count2;
  logic [11:0] base1;
  logic [11:0] base2;
  logic [11:0] base3;

  // START CHECK
  assign start_ok = (start_edge_count != 13'd0) && (start_edge_count <= 13'd4096) && (start_slice_shift <= 5'd28);
  assign accept = start_req && (phase == PHASE_IDLE) && start_ok;

  // PREFIX SUM
  assign count0 = slice_unique_count[10:0];
  assign count1 = slice_unique_count[21:11];
  assign count2 = slice_unique_count[32:22];
  assign base1 = {1'b0, count0};
  assign base2 = {1'b0, count0} + {1'b0, count1};
  assign base3 = {1'b0, count0} + {1'b0, count1} + {1'b0, count2};

  // PHASE SEQUENCE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      phase <= PHASE_IDLE;
      cmd_valid <= 1'b0;
      cmd_code <= CMD_START;
      drain_count <= 4'd0;
      stat_done <= 1'b0;
      stat_start_refused <= 1'b0;
      stat_busy <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      if (start_req) begin
        stat_start_refused <= !accept;
      end
      case (phase)
        PHASE_IDLE: begin
          if (accept) begin
            phase <= PHASE_SCATTER;
            cmd_valid <= 1'b1;
            cmd_code <= CMD_START;
            stat_done <= 1'b0;
            stat_busy <= 1'b1;
          end
        end
        PHASE_SCATTER: begin
          if (last_issued) begin
            phase <= PHASE_DRAIN;
            cmd_valid <= 1'b1;
            cmd_code <= CMD_SCATTER_END;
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
          cmd_valid <= 1'b1;
          cmd_code <= CMD_RELABEL;
        end
        PHASE_RELABEL: begin
          if (edge_done) begin
            phase <= PHASE_UNIQUE;
            cmd_valid <= 1'b1;
            cmd_code <= CMD_UNIQUE;
          end
        end
        PHASE_UNIQUE: begin
          if (unique_done) begin
            phase <= PHASE_IDLE;
            stat_done <= 1'b1;
            stat_busy <= 1'b0;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign batch_load = cmd_valid && (cmd_code == CMD_START);
  assign scatter_mode = (phase == PHASE_SCATTER);
  assign relabel_mode = (phase == PHASE_RELABEL);
  assign unique_mode = (phase == PHASE_UNIQUE) && !cmd_valid;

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
    end else if (phase == PHASE_PREFIX) begin
      slice_base <= {base3, base2, base1, 12'd0};
      batch_unique_count <= slice_unique_count;
    end
  end

  // BATCH CYCLES
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stat_batch_cycles <= 32'd0;
    end else if (accept) begin
      stat_batch_cycles <= 32'd0;
    end else if (phase != PHASE_IDLE) begin
      stat_batch_cycles <= stat_batch_cycles + 32'd1;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stat_err_table <= 1'b0;
      stat_err_list <= 1'b0;
    end else begin
      stat_err_table <= |slice_err_table;
      stat_err_list <= |slice_err_list;
    end
  end

  assign stat_unique_count = slice_unique_count;

endmodule
