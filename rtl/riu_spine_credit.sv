// Room counters beside the issue check: slice ingress credits, response reservations and route entries.
module riu_spine_credit (
  input  logic        clk,
  input  logic        core_rst,

  // ISSUE
  input  logic        issue,
  input  logic        relabel_mode,
  input  logic [11:0] ext_count,

  // RETURNS
  input  logic [7:0]  slice_credit,
  input  logic [11:0] response_release,
  input  logic        route_release,

  // COUNTERS
  output logic [19:0] credit,
  output logic [19:0] response_free,
  output logic        route_full,
  output logic        quiet
);

  // Equal to the default of riu_slice's INGRESS_DEPTH, which the top never overrides
  localparam logic [4:0] INGRESS_DEPTH = 5'd16;
  localparam logic [4:0] RESPONSE_DEPTH = 5'd16;
  localparam logic [4:0] ROUTE_DEPTH = 5'd16;

  logic [7:0]  credit_return;
  logic [11:0] issued;
  logic        route_push;
  logic [4:0]  route_used;
  logic [3:0]  idle;

  // FAR-LEG RETURN REGISTER
  always_ff @(posedge clk) begin
    if (core_rst) begin
      credit_return <= 8'd0;
    end else begin
      credit_return <= slice_credit;
    end
  end

  // CREDITS
  assign issued = issue ? ext_count : 12'd0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (core_rst) begin
        credit[5*s+:5] <= INGRESS_DEPTH;
      end else begin
        credit[5*s+:5] <= credit[5*s+:5] - {2'd0, issued[3*s+:3]} + {3'd0, credit_return[2*s+:2]};
      end
    end
  end

  // RESPONSE RESERVATIONS
  // Entries are reserved at issue and come back a cycle after reassembly frees them
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (core_rst) begin
        response_free[5*s+:5] <= RESPONSE_DEPTH;
      end else begin
        response_free[5*s+:5] <= response_free[5*s+:5] - (relabel_mode ? {2'd0, issued[3*s+:3]} : 5'd0) + {2'd0, response_release[3*s+:3]};
      end
    end
  end

  // ROUTE ENTRIES
  assign route_push = issue && relabel_mode;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      route_used <= 5'd0;
    end else begin
      route_used <= route_used + {4'd0, route_push} - {4'd0, route_release};
    end
  end

  assign route_full = (route_used == ROUTE_DEPTH);

  // Nothing of an earlier beat is still on its way
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      idle[s] = (credit[5*s+:5] == INGRESS_DEPTH) && (response_free[5*s+:5] == RESPONSE_DEPTH);
    end
  end

  assign quiet = (&idle) && (route_used == 5'd0);

endmodule
