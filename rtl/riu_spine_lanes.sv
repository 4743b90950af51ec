// Lane decode of a beat's route: which lanes are used, keys per slice and each lane's place among its slice's keys.
module riu_spine_lanes (
  input  logic [7:0]  slice,
  input  logic        upper,
  output logic [3:0]  lane_valid,
  output logic [11:0] count,
  output logic [7:0]  rank
);

  logic [15:0] slice_valid;

  // The upper edge of an odd batch's last beat carries no IDs
  assign lane_valid = {upper, upper, 1'b1, 1'b1};

  // KEYS PER SLICE
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 4; l++) begin
        slice_valid[4*s+l] = lane_valid[l] && (slice[2*l+:2] == 2'(s));
      end
      count[3*s+:3] = 3'(slice_valid[4*s]) + 3'(slice_valid[4*s+1]) + 3'(slice_valid[4*s+2]) + 3'(slice_valid[4*s+3]);
    end
  end

  // RANKS
  // Earlier lanes of the same slice come first in its response queue
  assign rank[1:0] = 2'd0;
  assign rank[3:2] = 2'(slice[3:2] == slice[1:0]);
  assign rank[5:4] = 2'(slice[5:4] == slice[1:0]) + 2'(slice[5:4] == slice[3:2]);
  assign rank[7:6] = 2'(slice[7:6] == slice[1:0]) + 2'(slice[7:6] == slice[3:2]) + 2'(slice[7:6] == slice[5:4]);

endmodule
