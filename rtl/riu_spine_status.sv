// Far-leg return registers for the slices' status levels.
module riu_spine_status (
  input  logic        clk,
  input  logic        core_rst,

  // FROM THE SLICES
  input  logic [3:0]  slice_busy,
  input  logic [43:0] slice_unique_count,
  input  logic [3:0]  slice_err_table,
  input  logic [3:0]  slice_err_list,

  // REGISTERED
  output logic [3:0]  busy,
  output logic [43:0] unique_count,
  output logic [3:0]  err_table,
  output logic [3:0]  err_list
);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy <= 4'd0;
      unique_count <= 44'd0;
      err_table <= 4'd0;
      err_list <= 4'd0;
    end else begin
      busy <= slice_busy;
      unique_count <= slice_unique_count;
      err_table <= slice_err_table;
      err_list <= slice_err_list;
    end
  end

endmodule
