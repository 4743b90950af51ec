// Dedup table: four register-file banks of two-way rows, with valid flops and spill flags cleared in one cycle.
module riu_slice_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  // READ LANES
  // Lane j uses set [9j+8:9j]; the two lanes never read one bank in the same cycle. Row, valid
  // flops and spill flag of the set come back together in the next cycle
  input  logic [1:0]   read_enable,
  input  logic [17:0]  read_set,
  output logic [127:0] read_row,
  output logic [3:0]   read_ways,
  output logic [1:0]   read_spill,

  // WRITE
  input  logic         write_enable,
  input  logic [8:0]   write_set,
  input  logic [63:0]  write_row,
  input  logic [1:0]   write_ways,
  input  logic         write_spill,
  input  logic [8:0]   write_home
);

  logic [1023:0] valid_flags;   // two per set
  logic [511:0]  spill_flags;
  logic [3:0]    bank_held;
  logic [8:0]    lane1_set;
  logic [1:0]    lane0_ways;
  logic          lane0_spill;
  logic [3:0]    bank_read;
  logic [6:0]    bank_address [4];
  logic [63:0]   bank_data [4];
  logic [3:0]    lane0_select;
  logic [3:0]    lane1_select;

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign lane0_select[b] = read_enable[0] && (read_set[1:0] == 2'(b));
    assign lane1_select[b] = read_enable[1] && (read_set[10:9] == 2'(b));
    assign bank_read[b] = lane0_select[b] || lane1_select[b];
    assign bank_address[b] = lane0_select[b] ? read_set[8:2] : read_set[17:11];

    riu_regfile_128x64 u_bank (
      .clk        (clk),
      .read_en    (bank_read[b]),
      .read_addr  (bank_address[b]),
      .read_data  (bank_data[b]),
      .write_en   (write_enable && (write_set[1:0] == 2'(b))),
      .write_addr (write_set[8:2]),
      .write_data (write_row)
    );
  end

  // READ DATA
  // Lane 0 looks up its valid flops and spill flag at issue, so the dedup loop starts the cycle
  // with them in flops. Lane 1 takes its set from the second queue head, which settles late, so
  // its lookup waits for the cycle in which the row returns.
  always_ff @(posedge clk) begin
    bank_held <= {read_set[10:9], read_set[1:0]};
    lane1_set <= read_set[17:9];
    lane0_ways <= valid_flags[2*read_set[8:0]+:2];
    lane0_spill <= spill_flags[read_set[8:0]];
  end

  for (genvar j = 0; j < 2; j++) begin : g_lane
    assign read_row[64*j+:64] = bank_data[bank_held[2*j+:2]];
  end

  assign read_ways = {valid_flags[2*lane1_set+:2], lane0_ways};
  assign read_spill = {spill_flags[lane1_set], lane0_spill};

  // VALID FLOPS AND SPILL FLAGS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 512; s++) begin
      if (rst || clear) begin
        valid_flags[2*s+:2] <= 2'b00;
        spill_flags[s] <= 1'b0;
      end else begin
        if (write_enable && (write_set == 9'(s))) begin
          valid_flags[2*s+:2] <= write_ways;
        end
        if (write_enable && write_spill && (write_home == 9'(s))) begin
          spill_flags[s] <= 1'b1;
        end
      end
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

  // Relabel lanes pair keys of different banks only
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) !(read_enable[0] && read_enable[1] && (read_set[1:0] == read_set[10:9])));

endmodule
