// Tag compare of both ways of a dedup-table row against a key and an expected displacement.
module riu_slice_match (
  input  logic [43:0] way_tags,       // {tag1, displacement1, tag0, displacement0}
  input  logic [1:0]  way_valid,
  input  logic [18:0] tag,
  input  logic [2:0]  displacement,
  output logic [1:0]  hit
);

  assign hit[0] = way_valid[0] && (way_tags[21:0] == {tag, displacement});
  assign hit[1] = way_valid[1] && (way_tags[43:22] == {tag, displacement});

endmodule
