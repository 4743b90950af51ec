// Issue check: the queue's head beat leaves for the spine only when every slice that it addresses has room.
module riu_hub_issue (
  // HEAD BEAT
  input  logic        head_valid,
  input  logic [7:0]  head_slice,
  input  logic        head_upper,
  input  logic [11:0] head_count,
  input  logic        head_last,

  // ROOM
  input  logic [19:0] credit,
  input  logic [19:0] response_free,
  input  logic        route_full,

  // PHASE AND COMMANDS
  input  logic        relabel_mode,
  input  logic        cmd_valid,

  // ISSUE
  output logic        issue,
  output logic        last_issued,
  output logic [15:0] slice_valid
);

  logic [3:0] lane_valid;
  logic [3:0] credit_ok;
  logic [3:0] response_ok;

  // SLICE LANES
  assign lane_valid = {head_upper, head_upper, 1'b1, 1'b1};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 4; l++) begin
        slice_valid[4*s+l] = lane_valid[l] && (head_slice[2*l+:2] == 2'(s));
      end
    end
  end

  // ROOM CHECK
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_ok[s] = ({2'd0, head_count[3*s+:3]} <= credit[5*s+:5]);
      response_ok[s] = ({2'd0, head_count[3*s+:3]} <= response_free[5*s+:5]);
    end
  end

  // A command takes the landing register alone, so that a slice sees it in order with the keys
  assign issue = head_valid && !cmd_valid && (&credit_ok) && (!relabel_mode || ((&response_ok) && !route_full));
  assign last_issued = issue && head_last;

endmodule
