// Slice partition: ingress queue, identifier buffer, dedup table, unique list and relabel lanes.
module riu_slice #(
  parameter int INGRESS_DEPTH = 16   // 4 to 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [3:0]   key_valid,
  input  logic [111:0] key_data,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_code,
  input  logic [11:0]  base,
  input  logic         ulist_pull,
  output logic [1:0]   credit,
  output logic [1:0]   resp_valid,
  output logic [31:0]  resp_id,
  output logic         ulist_valid,
  output logic [111:0] ulist_data,
  output logic         busy,
  output logic [10:0]  unique_count,
  output logic         err_table,
  output logic         err_list
);

  // RESET AND INPUT REGISTERS
  logic         rst;
  logic [3:0]   in_key_valid;
  logic [111:0] in_key_data;
  logic         in_cmd_valid;
  logic [1:0]   in_cmd_code;
  logic [11:0]  in_base;
  logic         in_pull;

  // INGRESS
  logic [1:0]   head_cmd_code;
  logic [1:0]   candidate_valid;
  logic [55:0]  candidate_key;
  logic [1:0]   pop_valid;
  logic         cmd_fire;
  logic         cmd_ready;
  logic [1:0]   take_limit;

  // CONTROL
  logic         start_clear;
  logic         scatter_end;
  logic         rewind;
  logic         relabel_mode;
  logic         list_flush;

  // IDENTIFIER BUFFER
  logic [1:0]   scatter_limit;
  logic         flush_ready;
  logic         idbuf_idle;
  logic         feed_valid;
  logic [27:0]  feed_key;
  logic         feed_take;

  // DEDUP
  logic         dedup_read_enable;
  logic [8:0]   dedup_read_set;
  logic         write_enable;
  logic [8:0]   write_set;
  logic [63:0]  write_row;
  logic [1:0]   write_ways;
  logic         write_spill;
  logic [8:0]   write_home;
  logic [27:0]  dedup_search_key_next;
  logic         store_insert;
  logic [27:0]  insert_key;
  logic [9:0]   insert_offset;
  logic         append_valid;
  logic [27:0]  append_key;
  logic [9:0]   append_offset;
  logic [10:0]  unique_total;
  logic         error_table;
  logic         error_list;
  logic         dedup_idle;

  // TABLE
  logic [1:0]   read_enable;
  logic [17:0]  read_set;
  logic [127:0] read_row;
  logic [3:0]   read_ways;
  logic [1:0]   read_spill;

  // OVERFLOW STORE
  logic [55:0]  search_key_next;
  logic [1:0]   store_hit;
  logic [19:0]  search_offset;
  logic         store_full;
  logic         store_idle;

  // RELABEL
  logic         relabel_stall;
  logic         relabel_busy;
  logic [1:0]   relabel_read_enable;
  logic [17:0]  relabel_read_set;
  logic [55:0]  relabel_search_key_next;

  // UNIQUE LIST
  logic         list_dirty;
  logic         list_idle;

  // Scan chains are stitched in layout
  assign scan_out = 2'b00;

  // RESET PIPELINE
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // SLICE INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      in_key_valid <= 4'd0;
      in_cmd_valid <= 1'b0;
      in_pull <= 1'b0;
    end else begin
      in_key_valid <= key_valid;
      in_cmd_valid <= cmd_valid;
      in_pull <= ulist_pull;
    end
  end

  always_ff @(posedge clk) begin
    in_key_data <= key_data;
    in_cmd_code <= cmd_code;
    in_base <= base;
  end

  // INGRESS QUEUE
  riu_slice_ingress #(
    .DEPTH (INGRESS_DEPTH)
  ) u_ingress (
    .clk             (clk),
    .rst             (rst),
    .key_valid       (in_key_valid),
    .key_data        (in_key_data),
    .cmd_valid       (in_cmd_valid),
    .cmd_code        (in_cmd_code),
    .bank_rule       (relabel_mode),
    .take_limit      (take_limit),
    .cmd_ready       (cmd_ready),
    .head_cmd_code   (head_cmd_code),
    .candidate_valid (candidate_valid),
    .candidate_key   (candidate_key),
    .pop_valid       (pop_valid),
    .cmd_fire        (cmd_fire),
    .credit          (credit)
  );

  // CONTROL AND STATUS
  riu_slice_control u_control (
    .clk           (clk),
    .rst           (rst),
    .head_cmd_code (head_cmd_code),
    .cmd_fire      (cmd_fire),
    .cmd_ready     (cmd_ready),
    .start_clear   (start_clear),
    .scatter_end   (scatter_end),
    .rewind        (rewind),
    .relabel_mode  (relabel_mode),
    .scatter_limit (scatter_limit),
    .flush_ready   (flush_ready),
    .relabel_stall (relabel_stall),
    .relabel_busy  (relabel_busy),
    .take_limit    (take_limit),
    .idbuf_idle    (idbuf_idle),
    .dedup_idle    (dedup_idle),
    .store_idle    (store_idle),
    .list_dirty    (list_dirty),
    .list_idle     (list_idle),
    .list_flush    (list_flush),
    .unique_total  (unique_total),
    .error_table   (error_table),
    .error_list    (error_list),
    .busy          (busy),
    .unique_count  (unique_count),
    .err_table     (err_table),
    .err_list      (err_list)
  );

  // IDENTIFIER BUFFER
  riu_slice_idbuf u_idbuf (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .key_valid   (relabel_mode ? 2'b00 : pop_valid),
    .key_data    (candidate_key),
    .flush       (scatter_end),
    .take_limit  (scatter_limit),
    .flush_ready (flush_ready),
    .idle        (idbuf_idle),
    .feed_valid  (feed_valid),
    .feed_key    (feed_key),
    .feed_take   (feed_take)
  );

  // DEDUP LOOP
  riu_slice_dedup u_dedup (
    .clk           (clk),
    .rst           (rst),
    .clear         (start_clear),
    .feed_valid    (feed_valid),
    .feed_key      (feed_key),
    .feed_take     (feed_take),
    .read_enable   (dedup_read_enable),
    .read_set      (dedup_read_set),
    .read_row      (read_row[63:0]),
    .read_ways     (read_ways[1:0]),
    .write_enable  (write_enable),
    .write_set     (write_set),
    .write_row     (write_row),
    .write_ways    (write_ways),
    .write_spill   (write_spill),
    .write_home    (write_home),
    .search_key_next (dedup_search_key_next),
    .store_hit     (store_hit[0]),
    .store_full    (store_full),
    .store_insert  (store_insert),
    .insert_key    (insert_key),
    .insert_offset (insert_offset),
    .append_valid  (append_valid),
    .append_key    (append_key),
    .append_offset (append_offset),
    .unique_total  (unique_total),
    .error_table   (error_table),
    .error_list    (error_list),
    .idle          (dedup_idle)
  );

  // TABLE
  // Lane 0 serves dedup until relabel, lane 1 serves relabel only
  assign read_enable = {relabel_read_enable[1], relabel_mode ? relabel_read_enable[0] : dedup_read_enable};
  assign read_set = {relabel_read_set[17:9], relabel_mode ? relabel_read_set[8:0] : dedup_read_set};

  riu_slice_table u_table (
    .clk           (clk),
    .rst           (rst),
    .clear         (start_clear),
    .read_enable   (read_enable),
    .read_set      (read_set),
    .read_row      (read_row),
    .read_ways     (read_ways),
    .read_spill    (read_spill),
    .write_enable  (write_enable),
    .write_set     (write_set),
    .write_row     (write_row),
    .write_ways    (write_ways),
    .write_spill   (write_spill),
    .write_home    (write_home)
  );

  // OVERFLOW STORE
  // Lane 0 searches for dedup until relabel
  assign search_key_next = {relabel_search_key_next[55:28], relabel_mode ? relabel_search_key_next[27:0] : dedup_search_key_next};

  riu_slice_store u_store (
    .clk           (clk),
    .rst           (rst),
    .clear         (start_clear),
    .test_mode     (test_mode),
    .insert        (store_insert),
    .insert_key    (insert_key),
    .insert_offset (insert_offset),
    .search_key_next (search_key_next),
    .search_hit    (store_hit),
    .search_offset (search_offset),
    .full          (store_full),
    .idle          (store_idle)
  );

  // RELABEL LANES
  riu_slice_relabel u_relabel (
    .clk             (clk),
    .rst             (rst),
    .active          (relabel_mode),
    .base            (in_base),
    .candidate_valid (candidate_valid),
    .candidate_key   (candidate_key),
    .pop_valid       (pop_valid),
    .stall           (relabel_stall),
    .busy            (relabel_busy),
    .read_enable     (relabel_read_enable),
    .read_set        (relabel_read_set),
    .read_row        (read_row),
    .read_ways       (read_ways),
    .read_spill      (read_spill),
    .search_key_next (relabel_search_key_next),
    .store_hit       (store_hit),
    .store_offset    (search_offset),
    .resp_valid      (resp_valid),
    .resp_id         (resp_id)
  );

  // UNIQUE LIST
  riu_slice_ulist u_ulist (
    .clk           (clk),
    .rst           (rst),
    .clear         (start_clear),
    .test_mode     (test_mode),
    .append_valid  (append_valid),
    .append_key    (append_key),
    .append_offset (append_offset),
    .flush         (list_flush),
    .dirty         (list_dirty),
    .idle          (list_idle),
    .rewind        (rewind),
    .pull          (in_pull),
    .ulist_valid   (ulist_valid),
    .ulist_data    (ulist_data)
  );

  // PORT RULE
  // A command reaches the slice only in a cycle without keys (interface specification, slice
  // ports). The ingress queue would rank such a command after the keys, but no sender may rely
  // on it. The check is armed once the reset has been held for two cycles in a row: the top's
  // reset synchronizer passes no reset for its first cycles, so a reset register that powers up
  // high must not arm it while the top's registers still hold their power-up state. Only a reset
  // known to be high counts, and the check stays off while the reset or the arming is unknown.
  logic [1:0] port_reset_cycles = 2'd0;
  logic       port_armed;

  always_ff @(posedge clk) begin
    if (rst !== 1'b1) begin
      port_reset_cycles <= (port_reset_cycles == 2'd2) ? 2'd2 : 2'd0;
    end else if (port_reset_cycles != 2'd2) begin
      port_reset_cycles <= port_reset_cycles + 2'd1;
    end
  end

  assign port_armed = (port_reset_cycles == 2'd2);

  command_without_keys : assert property (@(posedge clk) disable iff (rst !== 1'b0 || port_armed !== 1'b1)
    cmd_valid |-> (key_valid == 4'd0));

endmodule
