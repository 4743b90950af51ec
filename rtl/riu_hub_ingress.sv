// Sampler ingress: link register, ready, beat flags and the row combiner for the edge buffer.
module riu_hub_ingress (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_mode,

  // BATCH
  input  logic         scatter_mode,
  input  logic         relabel_mode,
  input  logic         batch_load,
  input  logic [11:0]  batch_beats,
  input  logic         batch_odd,

  // SAMPLER LINK
  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  output logic         smp_ready,

  // EDGE BUFFER READ RETURN
  input  logic         read_return,
  input  logic [127:0] read_beat,
  input  logic         read_last,
  input  logic         read_odd,

  // BEAT QUEUE
  input  logic [2:0]   queue_level_next,
  output logic         push_valid,
  output logic [127:0] push_data,
  output logic         push_last,
  output logic         push_odd,

  // EDGE BUFFER WRITE
  output logic         write_en,
  output logic [9:0]   write_row,
  output logic [255:0] write_data
);

  localparam logic [2:0] QUEUE_DEPTH = 3'd4;

  logic         ready_q;
  logic         ready_q_n;
  logic         accept;
  logic [11:0]  remaining;
  logic [11:0]  remaining_next;
  logic [11:0]  remaining_less;
  logic [10:0]  accepted;
  logic         ready_next;
  logic         ready_idle;
  logic         ready_taken;
  logic         in_valid;
  logic         in_link;
  logic [127:0] in_data;
  logic [10:0]  in_index;
  logic         in_last;
  logic         in_odd;
  logic         flush;
  logic         half_enable;
  logic         half_clk;
  logic [127:0] half_data;

  // LINK HANDSHAKE
  assign accept = smp_valid && ready_q;

  // The output gate is a cell of its own, so the layout can stand it at the smp_ready pin, away from
  // the flop: smp_ready = ready_q && !core_rst
  assign ready_q_n = !ready_q;

  NOR2x2_ASAP7_75t_R u_ready_gate (
    .A (ready_q_n),
    .B (core_rst),
    .Y (smp_ready)
  );

  // The count's decrement is formed from the flop alone, and the link's valid only picks it: with the
  // valid as the borrow into the subtraction, the sampler link's input crossed the whole 12-bit borrow
  // chain, and at 0.833 ns it missed its budget by 10 ps.
  assign remaining_less = remaining - 12'd1;
  assign remaining_next = batch_load ? batch_beats : (accept ? remaining_less : remaining);

  // Ready is taken from a flop, so it leaves room for one more beat than the queue and link register hold.
  // The link's valid arrives late, so it only picks between two outcomes formed in advance.
  assign ready_idle = (batch_load ? (batch_beats != 12'd0) : (remaining != 12'd0)) && (queue_level_next < QUEUE_DEPTH);
  assign ready_taken = (remaining != 12'd1) && (queue_level_next < QUEUE_DEPTH - 3'd1);
  assign ready_next = scatter_mode && (accept ? ready_taken : ready_idle);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_q <= 1'b0;
      remaining <= 12'd0;
      accepted <= 11'd0;
    end else begin
      ready_q <= ready_next;
      remaining <= remaining_next;
      if (batch_load) begin
        accepted <= 11'd0;
      end else if (accept) begin
        accepted <= accepted + 11'd1;
      end
    end
  end

  // LINK REGISTER
  // In relabel the edge buffer's read data takes the link register, so one path leads to key extraction
  always_ff @(posedge clk) begin
    in_data <= relabel_mode ? read_beat : smp_data;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_valid <= 1'b0;
      in_link <= 1'b0;
      in_index <= 11'd0;
      in_last <= 1'b0;
      in_odd <= 1'b0;
      flush <= 1'b0;
    end else begin
      in_valid <= accept || read_return;
      in_link <= accept;
      if (accept) begin
        in_index <= accepted;
        in_last <= (remaining == 12'd1);
        in_odd <= (remaining == 12'd1) && batch_odd;
      end else if (read_return) begin
        in_last <= read_last;
        in_odd <= read_odd;
      end
      flush <= in_link && !in_index[0] && in_last;
    end
  end

  assign push_valid = in_valid;
  assign push_data = in_data;
  assign push_last = in_last;
  assign push_odd = in_odd;

  // ROW COMBINER
  assign half_enable = in_link && !in_index[0];

  riu_clock_gate u_half_gate (
    .clk       (clk),
    .enable    (half_enable),
    .test_en   (test_mode),
    .gated_clk (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_data <= in_data;
  end

  // A last beat with an even index is written alone one cycle later, with its row's upper half unused
  assign write_en = (in_link && in_index[0]) || flush;
  assign write_row = in_index[10:1];
  assign write_data = {in_data, half_data};

endmodule
