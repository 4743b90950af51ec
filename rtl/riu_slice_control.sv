// Slice control: command execution, phase flags, busy and the status registers.
module riu_slice_control (
  input  logic        clk,
  input  logic        rst,

  // COMMANDS
  input  logic [1:0]  head_cmd_code,
  input  logic        cmd_fire,
  output logic        cmd_ready,
  output logic        start_clear,
  output logic        scatter_end,
  output logic        rewind,
  output logic        relabel_mode,

  // RELEASE LIMIT
  input  logic [1:0]  scatter_limit,
  input  logic        flush_ready,
  input  logic        relabel_stall,
  input  logic        relabel_busy,
  output logic [1:0]  take_limit,

  // DRAIN
  input  logic        idbuf_idle,
  input  logic        dedup_idle,
  input  logic        store_idle,
  input  logic        list_dirty,
  input  logic        list_idle,
  output logic        list_flush,

  // STATUS
  input  logic [10:0] unique_total,
  input  logic        error_table,
  input  logic        error_list,
  output logic        busy,
  output logic [10:0] unique_count,
  output logic        err_table,
  output logic        err_list
);

  localparam logic [1:0] START       = 2'd0;
  localparam logic [1:0] SCATTER_END = 2'd1;
  localparam logic [1:0] RELABEL     = 2'd2;
  localparam logic [1:0] UNIQUE      = 2'd3;

  logic start_fire;
  logic scatter_ended;
  logic active;
  logic dedup_drained;

  // COMMAND READINESS
  // Relabel waits for the dedup drain and start for the relabel lanes, so no command cuts into work before it
  always_comb begin
    case (head_cmd_code)
      START: cmd_ready = !relabel_busy;
      SCATTER_END: cmd_ready = flush_ready;
      RELABEL: cmd_ready = !active;
      UNIQUE: cmd_ready = 1'b1;
    endcase
  end

  assign start_fire = cmd_fire && (head_cmd_code == START);
  assign scatter_end = cmd_fire && (head_cmd_code == SCATTER_END);
  assign rewind = cmd_fire && (head_cmd_code == UNIQUE);

  // PHASE FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      start_clear <= 1'b0;
      relabel_mode <= 1'b0;
      scatter_ended <= 1'b1;
    end else begin
      start_clear <= start_fire;
      if (start_fire) begin
        relabel_mode <= 1'b0;
        scatter_ended <= 1'b0;
      end
      if (cmd_fire && (head_cmd_code == RELABEL)) begin
        relabel_mode <= 1'b1;
      end
      if (scatter_end) begin
        scatter_ended <= 1'b1;
      end
    end
  end

  assign take_limit = relabel_mode ? (relabel_stall ? 2'd0 : 2'd2) : scatter_limit;

  // BUSY
  // Busy covers the last partial row of the unique list, so the count and list are final when it falls
  assign dedup_drained = scatter_ended && idbuf_idle && dedup_idle && store_idle;
  assign list_flush = dedup_drained && list_dirty;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start_fire) begin
      active <= 1'b1;
    end else if (dedup_drained && list_idle) begin
      active <= 1'b0;
    end
  end

  // STATUS REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      unique_count <= 11'd0;
      err_table <= 1'b0;
      err_list <= 1'b0;
    end else begin
      busy <= active;
      unique_count <= unique_total;
      err_table <= error_table;
      err_list <= error_list;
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

  // A batch starts only on a quiet slice
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) start_fire |-> !active && dedup_drained && list_idle);

endmodule
