// Relabel reader that rereads the edge buffer one beat a cycle while the beat queue has room.
module riu_hub_reader (
  input  logic        clk,
  input  logic        core_rst,

  // BATCH
  input  logic        relabel_mode,
  input  logic [11:0] batch_beats,
  input  logic        batch_odd,

  // BEAT QUEUE
  input  logic [2:0]  queue_level,
  input  logic        link_valid,
  output logic        push_valid,
  output logic        push_last,
  output logic        push_odd,

  // EDGE BUFFER READ
  output logic        read_en,
  output logic [10:0] read_index
);

  logic [11:0] remaining;
  logic [3:0]  occupancy;

  // A read reaches the queue through the link register two cycles later, so both reads in flight count as entries
  assign occupancy = {1'b0, queue_level} + {3'd0, push_valid} + {3'd0, link_valid};
  assign read_en = relabel_mode && (remaining != 12'd0) && (occupancy < 4'd4);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      remaining <= 12'd0;
      read_index <= 11'd0;
      push_valid <= 1'b0;
      push_last <= 1'b0;
      push_odd <= 1'b0;
    end else begin
      if (!relabel_mode) begin
        remaining <= batch_beats;
        read_index <= 11'd0;
      end else if (read_en) begin
        remaining <= remaining - 12'd1;
        read_index <= read_index + 11'd1;
      end
      push_valid <= read_en;
      push_last <= read_en && (remaining == 12'd1);
      push_odd <= read_en && (remaining == 12'd1) && batch_odd;
    end
  end

endmodule
