// Fabric-side register bank, interrupt and copies of the core status.
module riu_ctrl_regs
  import riu_ctrl_pkg::*;
(
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      test_mode,

  // SLAVE ACCESS
  input  logic [31:0]               hwdata,
  input  logic                      write_enable,
  input  logic [3:0]                write_index,
  input  logic [3:0]                read_index,
  output logic [31:0]               read_data,
  output logic                      status_ready,
  output logic                      report_ready,
  output logic                      start_blocked,
  output logic                      irq,

  // CORE STATE
  input  logic                      link_rst,       // fabric ends of the handshakes in reset
  input  logic                      core_blocked,   // core data domain in reset
  input  logic                      epoch_synced,

  // START HANDSHAKE
  output logic                      start_send,
  output logic [START_WIDTH-1:0]    start_data,
  input  logic                      start_busy,

  // SETTINGS HANDSHAKE
  output logic                      settings_send,
  output logic [SETTINGS_WIDTH-1:0] settings_data,
  input  logic                      settings_busy,

  // STATUS HANDSHAKE
  input  logic                      status_valid,
  input  logic [STATUS_WIDTH-1:0]   status_data,

  // SENSOR REPORT HANDSHAKE
  input  logic                      report_valid,
  input  logic [REPORT_WIDTH-1:0]   report_data
);

  logic [12:0] edge_count;
  logic [4:0]  slice_shift;
  logic        sensor_enable;
  logic [5:0]  sensor_trim;
  logic        throttle_mask;
  logic [7:0]  throttle_hold;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic        settings_pending;

  logic [12:0] edge_count_next;
  logic [4:0]  slice_shift_next;
  logic        sensor_enable_next;
  logic [5:0]  sensor_trim_next;
  logic        throttle_mask_next;
  logic [7:0]  throttle_hold_next;
  logic [2:0]  irq_enable_next;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_clear;
  logic [2:0]  irq_events;
  logic        settings_write;

  logic                          status_clk;
  logic [STATUS_LEVEL_WIDTH-1:0] status_copy;
  logic                          status_seen;
  logic                          status_stale;
  logic                          start_sent;
  logic                          start_settled;
  logic [7:0]                    code_copy;
  logic                          report_seen;

  // WRITE DECODE
  logic [REG_LAST:0] written;

  always_comb begin
    for (int index = 0; index <= REG_LAST; index++) begin
      written[index] = write_enable && (write_index == 4'(index));
    end
  end

  // NEXT VALUES, also read back so that a read right after a write sees it
  assign edge_count_next = written[REG_EDGE_COUNT] ? hwdata[12:0] : edge_count;
  assign slice_shift_next = written[REG_SLICE_SHIFT] ? hwdata[4:0] : slice_shift;
  assign sensor_enable_next = written[REG_SENSOR_CTRL] ? hwdata[0] : sensor_enable;
  assign sensor_trim_next = written[REG_SENSOR_CTRL] ? hwdata[13:8] : sensor_trim;
  assign throttle_mask_next = written[REG_THROTTLE_MASK] ? hwdata[0] : throttle_mask;
  assign throttle_hold_next = written[REG_THROTTLE_MASK] ? hwdata[15:8] : throttle_hold;
  assign irq_enable_next = written[REG_IRQ_ENABLE] ? hwdata[2:0] : irq_enable;

  // INTERRUPT EVENTS
  assign irq_events[0] = status_valid && status_data[STATUS_DONE_EVENT];
  assign irq_events[1] = report_valid && report_data[REPORT_ALARM_EVENT];
  assign irq_events[2] = status_valid && status_data[STATUS_ERROR_EVENT];
  assign irq_clear = written[REG_IRQ_STATUS] ? hwdata[2:0] : 3'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;

  // FABRIC REGISTERS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      edge_count <= 13'd0;
      slice_shift <= 5'd0;
      sensor_enable <= 1'b0;
      sensor_trim <= 6'd0;
      throttle_mask <= 1'b0;
      throttle_hold <= 8'd0;
      irq_enable <= 3'd0;
      irq_status <= 3'd0;
      irq <= 1'b0;
    end else begin
      edge_count <= edge_count_next;
      slice_shift <= slice_shift_next;
      sensor_enable <= sensor_enable_next;
      sensor_trim <= sensor_trim_next;
      throttle_mask <= throttle_mask_next;
      throttle_hold <= throttle_hold_next;
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // START REQUEST
  // A start waits for the previous one's outcome in the status copy, so at most one start is
  // ever unaccounted for and one bit tells whether the copy has seen it
  assign start_send = written[REG_CTRL] && hwdata[0];
  assign start_data = {slice_shift, edge_count};
  assign start_blocked = start_busy || start_send || link_rst || !start_settled;

  always_ff @(posedge hclk) begin
    if (link_rst) begin
      start_sent <= 1'b0;
    end else if (start_send && !start_busy) begin
      start_sent <= !start_sent;
    end
  end

  // SENSOR SETTINGS, a write while the handshake is busy or in reset is sent once it is free
  assign settings_write = written[REG_SENSOR_CTRL] || written[REG_THROTTLE_MASK];
  assign settings_send = settings_write || settings_pending;
  assign settings_data = {throttle_hold_next, throttle_mask_next, sensor_trim_next, sensor_enable_next};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settings_pending <= 1'b0;
    end else begin
      settings_pending <= settings_send && (settings_busy || link_rst);
    end
  end

  // STATUS COPY, no reset
  riu_clock_gate u_status_gate (
    .clk       (hclk),
    .enable    (status_valid),
    .test_en   (test_mode),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_copy <= status_data[STATUS_LEVEL_WIDTH-1:0];
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_seen <= 1'b0;
    end else if (status_valid) begin
      status_seen <= 1'b1;
    end
  end

  // The copy turns stale while the core data reset is seen and stays so until the next word, because
  // two resets close together can bring the one-bit epoch back to the value of a word sent before
  // both. At the minimum reset length a word launched before a reset arrives while that reset is
  // still seen, so only a word sent after the last reset clears the flag. An arrival takes precedence,
  // since the first word after the reset can land in the last cycle in which the reset is seen.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_stale <= 1'b0;
    end else if (status_valid) begin
      status_stale <= 1'b0;
    end else if (core_blocked) begin
      status_stale <= 1'b1;
    end
  end

  // A copy sent before the last core reset carries the previous epoch, and one sent before the core
  // acted on the last start carries the previous start bit. A start in its data phase counts as sent.
  assign start_settled = (status_seen && status_copy[STATUS_START_SEEN]) == start_sent;
  assign status_ready = status_seen && !status_stale && (status_copy[STATUS_EPOCH] == epoch_synced) && start_settled && !start_send;

  // SENSOR CODE COPY, no reset
  always_ff @(posedge hclk) begin
    if (report_valid) begin
      code_copy <= report_data[7:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      report_seen <= 1'b0;
    end else if (report_valid) begin
      report_seen <= 1'b1;
    end
  end

  assign report_ready = report_seen;

  // READ MULTIPLEXER
  always_comb begin
    read_data = 32'd0;
    case (read_index)
      REG_STATUS: begin
        read_data[4:0] = status_copy[STATUS_START_REFUSED:STATUS_BUSY];
      end
      REG_EDGE_COUNT: begin
        read_data[12:0] = edge_count_next;
      end
      REG_SLICE_SHIFT: begin
        read_data[4:0] = slice_shift_next;
      end
      REG_UNIQUE_COUNT0: begin
        read_data[10:0] = status_copy[STATUS_UNIQUE_COUNT +: 11];
      end
      REG_UNIQUE_COUNT1: begin
        read_data[10:0] = status_copy[STATUS_UNIQUE_COUNT + 11 +: 11];
      end
      REG_UNIQUE_COUNT2: begin
        read_data[10:0] = status_copy[STATUS_UNIQUE_COUNT + 22 +: 11];
      end
      REG_UNIQUE_COUNT3: begin
        read_data[10:0] = status_copy[STATUS_UNIQUE_COUNT + 33 +: 11];
      end
      REG_BATCH_CYCLES: begin
        read_data = status_copy[STATUS_BATCH_CYCLES +: 32];
      end
      REG_SENSOR_CTRL: begin
        read_data[0] = sensor_enable_next;
        read_data[13:8] = sensor_trim_next;
      end
      REG_SENSOR_CODE: begin
        read_data[7:0] = code_copy;
      end
      REG_THROTTLE_MASK: begin
        read_data[0] = throttle_mask_next;
        read_data[15:8] = throttle_hold_next;
      end
      REG_IRQ_ENABLE: begin
        read_data[2:0] = irq_enable_next;
      end
      REG_IRQ_STATUS: begin
        read_data[2:0] = irq_status_next;
      end
      default: begin
        read_data = 32'd0;
      end
    endcase
  end

endmodule
