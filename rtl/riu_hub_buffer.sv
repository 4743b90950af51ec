// Edge buffer of four 256x256 memories, 1,024 rows of two beats, with row-interleaved banks.
module riu_hub_buffer (
  input  logic         clk,

  // WRITE FROM THE ROW COMBINER
  input  logic         write_en,
  input  logic [9:0]   write_row,
  input  logic [255:0] write_data,

  // READ BY BEAT
  input  logic         read_en,
  input  logic [10:0]  read_index,
  output logic [127:0] read_beat
);

  logic [3:0]   bank_ce;
  logic [7:0]   bank_addr;
  logic [255:0] bank_rdata [4];
  logic [1:0]   read_bank;
  logic         read_half;
  logic [255:0] read_row;

  // BANK SELECT
  // Scatter writes and relabel reads belong to different phases and never meet
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = (write_en && (write_row[1:0] == 2'(b))) || (read_en && (read_index[2:1] == 2'(b)));
    end
  end

  assign bank_addr = write_en ? write_row[9:2] : read_index[10:3];

  // MEMORIES
  for (genvar b = 0; b < 4; b++) begin : g_bank
    riu_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (write_en),
      .addr  (bank_addr),
      .wdata (write_data),
      .rdata (bank_rdata[b])
    );
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    if (read_en) begin
      read_bank <= read_index[2:1];
      read_half <= read_index[0];
    end
  end

  assign read_row = bank_rdata[read_bank];
  assign read_beat = read_half ? read_row[255:128] : read_row[127:0];

endmodule
