// Unique list: new keys written four to a row in offset order, read back a row per pull.
module riu_slice_ulist (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         test_mode,

  // APPEND
  input  logic         append_valid,
  input  logic [27:0]  append_key,
  input  logic [9:0]   append_offset,
  input  logic         flush,
  output logic         dirty,
  output logic         idle,

  // READOUT
  input  logic         rewind,
  input  logic         pull,
  output logic         ulist_valid,
  output logic [111:0] ulist_data
);

  logic [3:0][27:0] word;
  logic [3:0]       word_clk;
  logic             write_request;
  logic [7:0]       write_row;
  logic             flush_write;
  logic [7:0]       read_row;
  logic [7:0]       read_address;
  logic             read_pending;
  logic [127:0]     read_data;
  logic             data_clk;

  // COMBINER
  for (genvar w = 0; w < 4; w++) begin : g_word
    riu_clock_gate u_gate (
      .clk       (clk),
      .enable    (append_valid && (append_offset[1:0] == 2'(w))),
      .test_en   (test_mode),
      .gated_clk (word_clk[w])
    );

    logic [27:0] key_held;

    always_ff @(posedge word_clk[w]) begin
      key_held <= append_key;
    end

    assign word[w] = key_held;
  end

  // ROW WRITE
  // A row is written the cycle after its fourth key, and a partial last row when dedup has drained
  assign flush_write = flush && dirty && !write_request;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_request <= 1'b0;
      dirty <= 1'b0;
    end else begin
      write_request <= (append_valid && (append_offset[1:0] == 2'd3)) || flush_write;
      if (append_valid) begin
        dirty <= (append_offset[1:0] != 2'd3);
      end else if (flush_write) begin
        dirty <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid) begin
      write_row <= append_offset[9:2];
    end
  end

  assign idle = !dirty && !write_request;

  // READ POINTER
  // A pull in the cycle of the rewind reads row 0
  assign read_address = rewind ? 8'd0 : read_row;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_row <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      read_row <= read_address + {7'd0, pull};
      read_pending <= pull;
    end
  end

  riu_sram_256x128 u_list (
    .clk   (clk),
    .ce    (write_request || pull),
    .we    (write_request),
    .addr  (write_request ? write_row : read_address),
    .wdata ({16'd0, word}),
    .rdata (read_data)
  );

  // READOUT REGISTER
  riu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_pending),
    .test_en   (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ulist_data <= read_data[111:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ulist_valid <= 1'b0;
    end else begin
      ulist_valid <= read_pending;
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

  // Readout starts only after the list is complete
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) !(write_request && pull));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) !(append_valid && flush));

endmodule
