// Forward spine: landing register below the hub and far-leg register at mid-spine for keys, commands and pulls.
module riu_spine_forward (
  input  logic         clk,
  input  logic         core_rst,

  // FROM THE HUB
  input  logic         issue,
  input  logic [111:0] ext_key,
  input  logic [15:0]  ext_slice_valid,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_code,
  input  logic [3:0]   pull,
  input  logic         relabel_mode,
  input  logic [7:0]   ext_slice,
  input  logic         ext_upper,
  input  logic         ext_last,
  input  logic         quiet,

  // TO THE SLICES
  output logic [15:0]  slice_key_valid,
  output logic [111:0] slice_key_data,
  output logic         slice_cmd_valid,
  output logic [1:0]   slice_cmd_code,
  output logic [3:0]   slice_pull,

  // ROUTE OF A RELABEL BEAT
  output logic         route_push,
  output logic [7:0]   route_slice,
  output logic         route_upper,
  output logic         route_last,
  output logic         route_quiet
);

  logic [15:0]  landing_valid;
  logic [111:0] landing_key;
  logic         landing_cmd_valid;
  logic [1:0]   landing_cmd_code;
  logic [3:0]   landing_pull;

  // LANDING REGISTER
  always_ff @(posedge clk) begin
    if (core_rst) begin
      landing_valid <= 16'd0;
      landing_cmd_valid <= 1'b0;
      landing_pull <= 4'd0;
    end else begin
      landing_valid <= issue ? ext_slice_valid : 16'd0;
      landing_cmd_valid <= cmd_valid;
      landing_pull <= pull;
    end
  end

  always_ff @(posedge clk) begin
    landing_key <= ext_key;
    landing_cmd_code <= cmd_code;
  end

  // ROUTE COPY
  // Reassembly learns each beat's lanes from this copy, one cycle after issue and long before the first response
  always_ff @(posedge clk) begin
    if (core_rst) begin
      route_push <= 1'b0;
    end else begin
      route_push <= issue && relabel_mode;
    end
  end

  always_ff @(posedge clk) begin
    route_slice <= ext_slice;
    route_upper <= ext_upper;
    route_last <= ext_last;
    route_quiet <= quiet;
  end

  // FAR-LEG REGISTER
  always_ff @(posedge clk) begin
    if (core_rst) begin
      slice_key_valid <= 16'd0;
      slice_cmd_valid <= 1'b0;
      slice_pull <= 4'd0;
    end else begin
      slice_key_valid <= landing_valid;
      slice_cmd_valid <= landing_cmd_valid;
      slice_pull <= landing_pull;
    end
  end

  always_ff @(posedge clk) begin
    slice_key_data <= landing_key;
    slice_cmd_code <= landing_cmd_code;
  end

endmodule
