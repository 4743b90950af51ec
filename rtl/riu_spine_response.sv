// Sixteen-entry response queue of one slice, two writes and up to four reads a cycle.
module riu_spine_response (
  input  logic        clk,
  input  logic        core_rst,

  // FROM THE SLICE
  input  logic [1:0]  resp_valid,
  input  logic [31:0] resp_id,

  // TO REASSEMBLY
  input  logic [2:0]  pop_count,
  output logic [4:0]  level,
  output logic [63:0] window
);

  // Entry at position p sits in bank p[1:0], row p[3:2], so four consecutive entries come from four banks
  logic [15:0] entry [4][4];
  logic [15:0] write_select;
  logic [15:0] first_enable;
  logic [15:0] second_enable;
  logic [15:0] first_id;
  logic [3:0]  read_pointer;
  logic [1:0]  bank_row [4];
  logic [3:0]  bank_step;
  logic [15:0] bank_out [4];

  // WRITE
  // The write position is one-hot, so the slice's valid bits reach the entries through one gate.
  // When both lanes are valid, lane 0 is the older response.
  assign first_id = resp_valid[0] ? resp_id[15:0] : resp_id[31:16];
  assign first_enable = (resp_valid[0] || resp_valid[1]) ? write_select : 16'd0;
  assign second_enable = (resp_valid[0] && resp_valid[1]) ? {write_select[14:0], write_select[15]} : 16'd0;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int b = 0; b < 4; b++) begin
        if (second_enable[4*r+b]) begin
          entry[r][b] <= resp_id[31:16];
        end else if (first_enable[4*r+b]) begin
          entry[r][b] <= first_id;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_select <= 16'd1;
    end else if (resp_valid[0] && resp_valid[1]) begin
      write_select <= {write_select[13:0], write_select[15:14]};
    end else if (resp_valid[0] || resp_valid[1]) begin
      write_select <= {write_select[14:0], write_select[15]};
    end
  end

  // READ POSITION
  // Each bank keeps the row of its next entry in a register and steps it when a pop passes the bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_step[b] = ({1'b0, 2'(2'(b) - read_pointer[1:0])} < pop_count);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_pointer <= 4'd0;
      level <= 5'd0;
      for (int b = 0; b < 4; b++) begin
        bank_row[b] <= 2'd0;
      end
    end else begin
      read_pointer <= read_pointer + {1'b0, pop_count};
      level <= level + {3'd0, 2'(resp_valid[0]) + 2'(resp_valid[1])} - {2'd0, pop_count};
      for (int b = 0; b < 4; b++) begin
        bank_row[b] <= bank_row[b] + {1'b0, bank_step[b]};
      end
    end
  end

  // READ WINDOW
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_out[b] = entry[bank_row[b]][b];
    end
    for (int k = 0; k < 4; k++) begin
      window[16*k+:16] = bank_out[2'(read_pointer[1:0] + 2'(k))];
    end
  end

endmodule
