// Key extraction: splits the four IDs of a beat into slice bits and 28-bit keys on the way into the beat queue.
module riu_hub_extract (
  // SLICE FIELD
  input  logic [27:0]  low_mask,
  input  logic [28:0]  shift_select,

  // LINK REGISTER
  input  logic [127:0] beat,
  input  logic         beat_odd,

  // TO THE BEAT QUEUE
  output logic [111:0] key,
  output logic [7:0]   slice,
  output logic         upper,
  output logic [11:0]  count
);

  logic [29:0] id [4];
  logic [3:0]  lane_valid;
  logic [15:0] slice_valid;

  // LANES
  // Lane order is src0, dst0, src1, dst1
  assign id[0] = beat[29:0];
  assign id[1] = beat[61:32];
  assign id[2] = beat[93:64];
  assign id[3] = beat[125:96];

  // The upper edge of an odd batch's last beat carries no IDs
  assign upper = !beat_odd;
  assign lane_valid = {upper, upper, 1'b1, 1'b1};

  // KEY AND SLICE
  // The variable shift is a per-bit choice between bit i and bit i+2, set by masks decoded at batch start
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      key[28*l+:28] = (low_mask & id[l][27:0]) | (~low_mask & id[l][29:2]);
      slice[2*l] = |(id[l][28:0] & shift_select);
      slice[2*l+1] = |(id[l][29:1] & shift_select);
    end
  end

  // KEYS PER SLICE
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 4; l++) begin
        slice_valid[4*s+l] = lane_valid[l] && (slice[2*l+:2] == 2'(s));
      end
      count[3*s+:3] = 3'(slice_valid[4*s]) + 3'(slice_valid[4*s+1]) + 3'(slice_valid[4*s+2]) + 3'(slice_valid[4*s+3]);
    end
  end

endmodule
