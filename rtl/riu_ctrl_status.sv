// Core-side status sender: sends the sequencer's status to the fabric whenever it changes.
module riu_ctrl_status
  import riu_ctrl_pkg::*;
(
  input  logic                    clk,
  input  logic                    ctl_rst,
  input  logic                    core_rst,

  // START REQUEST, as the sequencer takes it
  input  logic                    start_req,

  // SEQUENCER STATUS
  input  logic                    stat_busy,
  input  logic                    stat_done,
  input  logic                    stat_err_table,
  input  logic                    stat_err_list,
  input  logic                    stat_start_refused,
  input  logic [43:0]             stat_unique_count,
  input  logic [31:0]             stat_batch_cycles,

  // STATUS HANDSHAKE
  output logic                    epoch,
  output logic                    send,
  output logic [STATUS_WIDTH-1:0] data,
  input  logic                    busy,
  input  logic [STATUS_LEVEL_WIDTH-1:0] last_sent
);

  logic [STATUS_EPOCH-1:0]       level;
  logic                          start_seen;
  logic                          start_seen_level;
  logic                          done_previous;
  logic                          reset_previous;
  logic                          done_event;
  logic                          error_event;
  logic                          done_pending;
  logic                          error_pending;
  logic                          resend;
  logic                          allowed;
  logic                          changed;
  logic                          launch;

  // INPUT REGISTERS
  // The unique counts come from slices across the die, so every status input is registered on
  // arrival. No reset: the registers follow the sequencer in every cycle.
  always_ff @(posedge clk) begin
    level <= {stat_batch_cycles, stat_unique_count, stat_start_refused, stat_err_list, stat_err_table, stat_done, stat_busy};
    start_seen_level <= start_seen;
    done_previous <= level[STATUS_DONE];
    reset_previous <= core_rst;
  end

  // START SEEN
  // The bit flips at the edge where the sequencer acts on a start, accepted, refused or lost in a core
  // reset, and enters the input registers with the status that this edge produced. The fabric counts
  // the starts it sent, so a word whose bit disagrees predates a start and is not shown to a read.
  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      start_seen <= 1'b0;
    end else if (start_req) begin
      start_seen <= !start_seen;
    end
  end

  // BATCH EVENTS
  assign done_event = level[STATUS_DONE] && !done_previous;
  assign error_event = done_event && (level[STATUS_ERR_TABLE] || level[STATUS_ERR_LIST]);

  // CORE RESET EPOCH
  // The epoch flips when a core reset starts, and no word is sent from then until the input registers
  // hold values taken after the reset. A word is sent after every core reset even when nothing
  // changed, because the fabric keeps its copy stale from the reset until the next word arrives.
  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      epoch <= 1'b0;
    end else if (core_rst && !reset_previous) begin
      epoch <= !epoch;
    end
  end

  assign allowed = !core_rst && !reset_previous;

  // SEND DECISION
  assign data = {error_pending || error_event, done_pending || done_event, start_seen_level, epoch, level};
  assign changed = data[STATUS_LEVEL_WIDTH-1:0] != last_sent;
  assign send = allowed && (changed || resend || data[STATUS_DONE_EVENT] || data[STATUS_ERROR_EVENT]);
  assign launch = send && !busy;

  always_ff @(posedge clk) begin
    if (ctl_rst) begin
      done_pending <= 1'b0;
      error_pending <= 1'b0;
      resend <= 1'b1;
    end else begin
      done_pending <= data[STATUS_DONE_EVENT] && !launch;
      error_pending <= data[STATUS_ERROR_EVENT] && !launch;
      resend <= (resend && !launch) || core_rst;
    end
  end

endmodule
