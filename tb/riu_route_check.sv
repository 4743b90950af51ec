// Route FIFO check of the top-level bench's route_full test, bound into the design by make route-full.
module riu_route_check #(
  parameter int ROUTE_ENTRIES = 16,       // route entries of the plan, as many beats as the response FIFOs reserve
  parameter int RESPONSE_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        core_rst,

  // ISSUE COUNTERS
  input  logic        issue,
  input  logic        relabel_mode,
  input  logic [4:0]  route_used,
  input  logic        route_full,
  input  logic [19:0] response_free,

  // ROUTE QUEUE
  input  logic        route_push,
  input  logic [7:0]  route_slice,
  input  logic        route_upper,
  input  logic        route_last,
  input  int          store_slots,
  input  logic [3:0]  stored,
  input  logic        store_push,
  input  logic        assemble,
  input  logic        head_valid,
  input  logic [7:0]  head_slice,
  input  logic [3:0]  head_lane_valid,
  input  logic        head_last
);

  logic [9:0] routes [$];   // {slice, upper, last} of each beat from its route write to its assembly
  logic [9:0] oldest;
  int         held;
  bit         at_depth;
  bit         was_at_depth = 1'b0;

  function automatic void report(string message);
    riu_tb.route_check_errors++;
    $error("route check: %s", message);
  endfunction

  initial begin
    riu_tb.route_check_bound = 1'b1;
    riu_tb.route_store_slots = store_slots;
  end

  always @(posedge clk) begin
    if (core_rst) begin
      routes.delete();
      was_at_depth = 1'b0;
    end else begin

      // ISSUE
      if (issue && relabel_mode && route_full) begin
        report($sformatf("beat issued with the route FIFO full (%0d entries taken)", route_used));
      end
      if (route_used > 5'(ROUTE_ENTRIES)) begin
        report($sformatf("%0d route entries taken, above %0d", route_used, ROUTE_ENTRIES));
      end

      // ASSEMBLY IN ROUTE ORDER
      if (head_valid && routes.size() == 0) begin
        report("head register valid with no route written");
      end
      if (assemble) begin
        if (routes.size() == 0) begin
          report("beat assembled with no route written");
        end else begin
          oldest = routes.pop_front();
          if ({head_slice, head_lane_valid[3], head_last} !== oldest) begin
            report($sformatf("beat assembled with route %h (slices, upper, last), written as %h",
                             {head_slice, head_lane_valid[3], head_last}, oldest));
          end
        end
      end

      // ROUTE WRITE
      // The queue holds the head register and the store behind it
      held = routes.size();
      if (route_push) begin
        if (held >= store_slots + 1) begin
          report($sformatf("route written while the route queue is full (%0d beats held, head and %0d store slots)",
                           held, store_slots));
        end
        if (store_push && (int'(stored) - int'(assemble && (stored != 5'd0)) >= store_slots)) begin
          report($sformatf("route store written with %0d of %0d slots taken", stored, store_slots));
        end
        routes.push_back({route_slice, route_upper, route_last});
        if (routes.size() > riu_tb.route_queue_most) begin
          riu_tb.route_queue_most = routes.size();
        end
      end

      // ROUTE FIFO AT ITS DEPTH WITH EVERY RESPONSE ENTRY RESERVED
      at_depth = relabel_mode && (route_used == 5'(ROUTE_ENTRIES)) && (response_free == 20'd0);
      if (at_depth) begin
        riu_tb.route_full_cycles++;
        if (!was_at_depth) begin
          riu_tb.route_full_reached++;
        end
      end
      was_at_depth = at_depth;
    end
  end

  final begin
    $display("route check summary: %0d cycles with %0d route entries and every response entry reserved, reached %0d times; route queue at most %0d of %0d; %0d errors",
             riu_tb.route_full_cycles, ROUTE_ENTRIES, riu_tb.route_full_reached, riu_tb.route_queue_most,
             store_slots + 1, riu_tb.route_check_errors);
  end

endmodule

bind riu riu_route_check u_route_check (
  .clk             (clk),
  .core_rst        (core_rst),
  .issue           (issue),
  .relabel_mode    (relabel_mode),
  .route_used      (u_spine_credit.route_used),
  .route_full      (route_full),
  .response_free   (response_free),
  .route_push      (route_push),
  .route_slice     (route_slice),
  .route_upper     (route_upper),
  .route_last      (route_last),
  .store_slots     ($size(u_spine_reassembly.stored_slice)),
  .stored          (u_spine_reassembly.stored),
  .store_push      (u_spine_reassembly.store_push),
  .assemble        (u_spine_reassembly.assemble),
  .head_valid      (u_spine_reassembly.head_valid),
  .head_slice      (u_spine_reassembly.head_slice),
  .head_lane_valid (u_spine_reassembly.head_lane_valid),
  .head_last       (u_spine_reassembly.head_last)
);
