// Identifier buffer: write-combines scatter keys into rows of a four-bank circular FIFO and feeds them back one a cycle.
module riu_slice_idbuf (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // SCATTER KEYS
  // Lane 1 is valid only with lane 0
  input  logic [1:0]  key_valid,
  input  logic [55:0] key_data,
  input  logic        flush,
  output logic [1:0]  take_limit,
  output logic        flush_ready,
  output logic        idle,

  // DEDUP FEED
  output logic        feed_valid,
  output logic [27:0] feed_key,
  input  logic        feed_take
);

  // A row is {last word index[1:0], word3, word2, word1, word0} in the low 114 bits of a 128-bit word

  // COMBINER
  logic [3:0][27:0]  combine_word;
  logic [3:0]        combine_clk;
  logic [3:0]        word_write;
  logic [1:0]        fill;
  logic [1:0]        fill_second;
  logic              row_done;
  logic              flush_row;

  // HOLDING ROW
  logic              hold_clk;
  logic              hold_load;
  logic              hold_valid;
  logic [113:0]      hold_row;
  logic [113:0]      hold_next;
  logic              hold_write;

  // FIFO
  logic [9:0]        write_row;
  logic [9:0]        read_row;
  logic [10:0]       rows_stored;
  logic              empty;
  logic              full;
  logic              read_issue;
  logic              read_pending;
  logic [1:0]        read_bank;
  logic [127:0]      bank_data [4];

  // ROW BUFFERS
  logic [1:0]        row_clk;
  logic [1:0]        row_valid;
  logic [1:0][113:0] row_data;
  logic              row_head;
  logic              row_tail;
  logic [1:0]        word_index;
  logic [113:0]      head_row;
  logic [1:0]        buffered;

  // WRITE COMBINE
  assign fill_second = fill + 2'd1;
  assign row_done = key_valid[0] && ((fill == 2'd3) || ((fill == 2'd2) && key_valid[1]));
  assign flush_row = flush && (fill != 2'd0);

  for (genvar w = 0; w < 4; w++) begin : g_word
    assign word_write[w] = (key_valid[0] && (fill == 2'(w))) || (key_valid[1] && (fill_second == 2'(w)));

    riu_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_write[w]),
      .test_en   (test_mode),
      .gated_clk (combine_clk[w])
    );

    logic [27:0] key_held;

    always_ff @(posedge combine_clk[w]) begin
      key_held <= (key_valid[0] && (fill == 2'(w))) ? key_data[27:0] : key_data[55:28];
    end

    assign combine_word[w] = key_held;

    // A second key that wraps to word 0 starts the next row and stays out of this one
    assign hold_next[28*w+:28] = (key_valid[0] && (fill == 2'(w))) ? key_data[27:0] :
                                 (key_valid[1] && (fill_second == 2'(w)) && (fill != 2'd3)) ? key_data[55:28] :
                                 combine_word[w];
  end

  assign hold_next[113:112] = row_done ? 2'd3 : fill - 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 2'd0;
    end else if (flush) begin
      fill <= 2'd0;
    end else begin
      fill <= fill + {1'b0, key_valid[0]} + {1'b0, key_valid[1]};
    end
  end

  // HOLDING ROW
  assign hold_load = row_done || flush_row;
  assign hold_write = hold_valid && !full;

  riu_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .test_en   (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_row <= hold_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (hold_write) begin
      hold_valid <= 1'b0;
    end
  end

  // A full row needs the holding register free by the end of the cycle
  always_comb begin
    if (!hold_valid || hold_write) begin
      take_limit = 2'd2;
    end else if (fill == 2'd3) begin
      take_limit = 2'd0;
    end else if (fill == 2'd2) begin
      take_limit = 2'd1;
    end else begin
      take_limit = 2'd2;
    end
  end

  assign flush_ready = !hold_valid || hold_write;

  // FIFO POINTERS
  // The row count is kept in a register, so the release limit starts from flops
  assign empty = (rows_stored == 11'd0);
  assign full = rows_stored[10];

  // Writes take the bank first, a read waits a cycle
  assign buffered = {1'b0, row_valid[0]} + {1'b0, row_valid[1]} + {1'b0, read_pending};
  assign read_issue = !empty && (buffered < 2'd2) && !(hold_write && (write_row[1:0] == read_row[1:0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row <= 10'd0;
      read_row <= 10'd0;
      rows_stored <= 11'd0;
      read_pending <= 1'b0;
    end else begin
      write_row <= write_row + {9'd0, hold_write};
      read_row <= read_row + {9'd0, read_issue};
      rows_stored <= rows_stored + {10'd0, hold_write} - {10'd0, read_issue};
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_row[1:0];
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = hold_write && (write_row[1:0] == 2'(b));
    assign bank_read = read_issue && (read_row[1:0] == 2'(b));

    riu_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_write || bank_read),
      .we    (bank_write),
      .addr  (bank_write ? write_row[9:2] : read_row[9:2]),
      .wdata ({14'd0, hold_row}),
      .rdata (bank_data[b])
    );
  end

  // ROW BUFFERS
  for (genvar r = 0; r < 2; r++) begin : g_row
    riu_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_pending && (row_tail == 1'(r))),
      .test_en   (test_mode),
      .gated_clk (row_clk[r])
    );

    logic [113:0] row_held;

    always_ff @(posedge row_clk[r]) begin
      row_held <= bank_data[read_bank][113:0];
    end

    assign row_data[r] = row_held;
  end

  assign head_row = row_data[row_head];
  assign feed_valid = row_valid[row_head];
  assign feed_key = head_row[28*word_index+:28];

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 2'b00;
      row_head <= 1'b0;
      row_tail <= 1'b0;
      word_index <= 2'd0;
    end else begin
      if (read_pending) begin
        row_valid[row_tail] <= 1'b1;
        row_tail <= !row_tail;
      end
      if (feed_take) begin
        if (word_index == head_row[113:112]) begin
          row_valid[row_head] <= 1'b0;
          row_head <= !row_head;
          word_index <= 2'd0;
        end else begin
          word_index <= word_index + 2'd1;
        end
      end
    end
  end

  assign idle = (fill == 2'd0) && !hold_valid && empty && !read_pending && (row_valid == 2'b00);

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

  // Scatter end comes alone, so no key is combined in its cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) flush |-> (key_valid == 2'b00) && flush_ready);

  // Keys arrive only while the combiner has room
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) !(key_valid[1] && !key_valid[0]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) hold_load |-> !hold_valid || hold_write);

  // Dedup takes keys only from a filled row buffer
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) feed_take |-> feed_valid);

endmodule
