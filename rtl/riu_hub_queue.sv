// Four-beat queue of extracted keys, whose head is the beat offered to the spine.
module riu_hub_queue (
  input  logic         clk,
  input  logic         core_rst,

  // PUSH
  input  logic         push,
  input  logic [111:0] push_key,
  input  logic [7:0]   push_slice,
  input  logic         push_upper,
  input  logic [11:0]  push_count,
  input  logic         push_last,

  // HEAD
  input  logic         pop,
  output logic         head_valid,
  output logic [111:0] head_key,
  output logic [7:0]   head_slice,
  output logic         head_upper,
  output logic [11:0]  head_count,
  output logic         head_last,

  // LEVEL
  output logic [2:0]   level,
  output logic [2:0]   level_next
);

  logic [111:0] entry_key [4];
  logic [7:0]   entry_slice [4];
  logic [3:0]   entry_upper;
  logic [11:0]  entry_count [4];
  logic [3:0]   entry_last;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry_key[write_pointer] <= push_key;
      entry_slice[write_pointer] <= push_slice;
      entry_upper[write_pointer] <= push_upper;
      entry_count[write_pointer] <= push_count;
      entry_last[write_pointer] <= push_last;
    end
  end

  // POINTERS
  assign level_next = level + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      level <= 3'd0;
    end else begin
      level <= level_next;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // HEAD
  assign head_valid = (level != 3'd0);
  assign head_key = entry_key[read_pointer];
  assign head_slice = entry_slice[read_pointer];
  assign head_upper = entry_upper[read_pointer];
  assign head_count = entry_count[read_pointer];
  assign head_last = entry_last[read_pointer];

endmodule
