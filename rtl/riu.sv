// Subgraph reindex unit: hub, spine, four slice partitions, control pocket and sensor.
module riu (
  // CLOCKS AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // SAMPLER LINK
  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  output logic         smp_ready,

  // LOCAL EDGES
  output logic         edge_valid,
  output logic [63:0]  edge_data,
  output logic         edge_last,
  input  logic         edge_ready,

  // UNIQUE LIST
  output logic         uniq_valid,
  output logic [127:0] uniq_data,
  output logic         uniq_last,
  input  logic         uniq_ready,

  // AHB-LITE SLAVE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // THROTTLE
  output logic         throttle,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // CONTROL POCKET SIGNALS
  logic         core_rst;
  logic         slice_rst_n;
  logic         start_req;
  logic [12:0]  start_edge_count;
  logic [4:0]   start_slice_shift;
  logic         stat_busy;
  logic         stat_done;
  logic         stat_err_table;
  logic         stat_err_list;
  logic         stat_start_refused;
  logic [43:0]  stat_unique_count;
  logic [31:0]  stat_batch_cycles;
  logic         sensor_enable;
  logic [5:0]   sensor_trim;
  logic         sensor_alarm;
  logic [7:0]   sensor_code;

  // SEQUENCER SIGNALS
  logic         cmd_valid;
  logic [1:0]   cmd_code;
  logic         batch_load;
  logic         scatter_mode;
  logic         relabel_mode;
  logic         unique_mode;
  logic [11:0]  batch_beats;
  logic         batch_odd;
  logic [27:0]  batch_low_mask;
  logic [28:0]  batch_shift_select;
  logic [47:0]  slice_base;
  logic [43:0]  batch_unique_count;
  logic         last_issued;
  logic         edge_finished;
  logic         unique_finished;

  // HUB SIGNALS
  logic [127:0] link_data;
  logic         link_odd;
  logic         write_en;
  logic [9:0]   write_row;
  logic [255:0] write_data;
  logic         read_en;
  logic [10:0]  read_index;
  logic [127:0] read_beat;
  logic         reader_push;
  logic         reader_last;
  logic         reader_odd;
  logic         push;
  logic [111:0] push_key;
  logic [7:0]   push_slice;
  logic         push_upper;
  logic [11:0]  push_count;
  logic         push_last;
  logic [2:0]   queue_level;
  logic [2:0]   queue_level_next;
  logic         head_valid;
  logic [111:0] ext_key;
  logic [15:0]  ext_slice_valid;
  logic [11:0]  ext_count;
  logic [7:0]   ext_slice;
  logic         ext_upper;
  logic         ext_last;
  logic         issue;

  // SPINE SIGNALS
  logic [19:0]  credit;
  logic [19:0]  response_free;
  logic         route_full;
  logic         quiet;
  logic [11:0]  response_release;
  logic         route_release;
  logic         route_push;
  logic [7:0]   route_slice;
  logic         route_upper;
  logic         route_last;
  logic         route_quiet;
  logic [3:0]   pull;
  logic [15:0]  slice_key_valid;
  logic [111:0] slice_key_data;
  logic         slice_cmd_valid;
  logic [1:0]   slice_cmd_code;
  logic [3:0]   slice_pull;

  // SLICE OUTPUTS
  logic [7:0]   slice_credit;
  logic [7:0]   slice_resp_valid;
  logic [127:0] slice_resp_id;
  logic [3:0]   slice_ulist_valid;
  logic [447:0] slice_ulist_data;
  logic [3:0]   slice_busy;
  logic [43:0]  slice_unique_count;
  logic [3:0]   slice_err_table;
  logic [3:0]   slice_err_list;
  logic [3:0]   status_busy;
  logic [43:0]  status_unique_count;
  logic [3:0]   status_err_table;
  logic [3:0]   status_err_list;

  // CONTROL POCKET
  riu_ctrl u_ctrl (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hburst             (hburst),
    .hprot              (hprot),
    .hmastlock          (hmastlock),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .irq                (irq),
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .core_rst           (core_rst),
    .start_req          (start_req),
    .start_edge_count   (start_edge_count),
    .start_slice_shift  (start_slice_shift),
    .stat_busy          (stat_busy),
    .stat_done          (stat_done),
    .stat_err_table     (stat_err_table),
    .stat_err_list      (stat_err_list),
    .stat_start_refused (stat_start_refused),
    .stat_unique_count  (stat_unique_count),
    .stat_batch_cycles  (stat_batch_cycles),
    .sensor_enable      (sensor_enable),
    .sensor_trim        (sensor_trim),
    .sensor_alarm       (sensor_alarm),
    .sensor_code        (sensor_code),
    .throttle           (throttle)
  );

  // SENSOR
  riu_sensor u_sensor (
    .clk    (clk),
    .enable (sensor_enable),
    .trim   (sensor_trim),
    .alarm  (sensor_alarm),
    .code   (sensor_code)
  );

  // SEQUENCER
  riu_sequencer u_sequencer (
    .clk                (clk),
    .core_rst           (core_rst),
    .start_req          (start_req),
    .start_edge_count   (start_edge_count),
    .start_slice_shift  (start_slice_shift),
    .slice_busy         (status_busy),
    .slice_unique_count (status_unique_count),
    .slice_err_table    (status_err_table),
    .slice_err_list     (status_err_list),
    .last_issued        (last_issued),
    .edge_finished      (edge_finished),
    .unique_finished    (unique_finished),
    .cmd_valid          (cmd_valid),
    .cmd_code           (cmd_code),
    .batch_load         (batch_load),
    .scatter_mode       (scatter_mode),
    .relabel_mode       (relabel_mode),
    .unique_mode        (unique_mode),
    .batch_beats        (batch_beats),
    .batch_odd          (batch_odd),
    .batch_low_mask     (batch_low_mask),
    .batch_shift_select (batch_shift_select),
    .slice_base         (slice_base),
    .batch_unique_count (batch_unique_count),
    .stat_busy          (stat_busy),
    .stat_done          (stat_done),
    .stat_err_table     (stat_err_table),
    .stat_err_list      (stat_err_list),
    .stat_start_refused (stat_start_refused),
    .stat_unique_count  (stat_unique_count),
    .stat_batch_cycles  (stat_batch_cycles)
  );

  // HUB: SAMPLER INGRESS
  riu_hub_ingress u_hub_ingress (
    .clk              (clk),
    .core_rst         (core_rst),
    .test_mode        (test_mode),
    .scatter_mode     (scatter_mode),
    .relabel_mode     (relabel_mode),
    .batch_load       (batch_load),
    .batch_beats      (batch_beats),
    .batch_odd        (batch_odd),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_ready        (smp_ready),
    .read_return      (reader_push),
    .read_beat        (read_beat),
    .read_last        (reader_last),
    .read_odd         (reader_odd),
    .queue_level_next (queue_level_next),
    .push_valid       (push),
    .push_data        (link_data),
    .push_last        (push_last),
    .push_odd         (link_odd),
    .write_en         (write_en),
    .write_row        (write_row),
    .write_data       (write_data)
  );

  // HUB: EDGE BUFFER
  riu_hub_buffer u_hub_buffer (
    .clk        (clk),
    .write_en   (write_en),
    .write_row  (write_row),
    .write_data (write_data),
    .read_en    (read_en),
    .read_index (read_index),
    .read_beat  (read_beat)
  );

  // HUB: RELABEL READER
  riu_hub_reader u_hub_reader (
    .clk          (clk),
    .core_rst     (core_rst),
    .relabel_mode (relabel_mode),
    .batch_beats  (batch_beats),
    .batch_odd    (batch_odd),
    .queue_level  (queue_level),
    .link_valid   (push),
    .push_valid   (reader_push),
    .push_last    (reader_last),
    .push_odd     (reader_odd),
    .read_en      (read_en),
    .read_index   (read_index)
  );

  // HUB: KEY EXTRACTION
  riu_hub_extract u_hub_extract (
    .low_mask     (batch_low_mask),
    .shift_select (batch_shift_select),
    .beat         (link_data),
    .beat_odd     (link_odd),
    .key          (push_key),
    .slice        (push_slice),
    .upper        (push_upper),
    .count        (push_count)
  );

  // HUB: BEAT QUEUE
  riu_hub_queue u_hub_queue (
    .clk              (clk),
    .core_rst         (core_rst),
    .push             (push),
    .push_key         (push_key),
    .push_slice       (push_slice),
    .push_upper       (push_upper),
    .push_count       (push_count),
    .push_last        (push_last),
    .pop              (issue),
    .head_valid       (head_valid),
    .head_key         (ext_key),
    .head_slice       (ext_slice),
    .head_upper       (ext_upper),
    .head_count       (ext_count),
    .head_last        (ext_last),
    .level            (queue_level),
    .level_next       (queue_level_next)
  );

  // HUB: ISSUE
  riu_hub_issue u_hub_issue (
    .head_valid    (head_valid),
    .head_slice    (ext_slice),
    .head_upper    (ext_upper),
    .head_count    (ext_count),
    .head_last     (ext_last),
    .credit        (credit),
    .response_free (response_free),
    .route_full    (route_full),
    .relabel_mode  (relabel_mode),
    .cmd_valid     (cmd_valid),
    .issue         (issue),
    .last_issued   (last_issued),
    .slice_valid   (ext_slice_valid)
  );

  // SPINE: LANDING AND FAR-LEG REGISTERS
  riu_spine_forward u_spine_forward (
    .clk              (clk),
    .core_rst         (core_rst),
    .issue            (issue),
    .ext_key          (ext_key),
    .ext_slice_valid  (ext_slice_valid),
    .cmd_valid        (cmd_valid),
    .cmd_code         (cmd_code),
    .pull             (pull),
    .relabel_mode     (relabel_mode),
    .ext_slice        (ext_slice),
    .ext_upper        (ext_upper),
    .ext_last         (ext_last),
    .quiet            (quiet),
    .slice_key_valid  (slice_key_valid),
    .slice_key_data   (slice_key_data),
    .slice_cmd_valid  (slice_cmd_valid),
    .slice_cmd_code   (slice_cmd_code),
    .slice_pull       (slice_pull),
    .route_push       (route_push),
    .route_slice      (route_slice),
    .route_upper      (route_upper),
    .route_last       (route_last),
    .route_quiet      (route_quiet)
  );

  // SPINE: CREDITS AND RESERVATIONS
  riu_spine_credit u_spine_credit (
    .clk              (clk),
    .core_rst         (core_rst),
    .issue            (issue),
    .relabel_mode     (relabel_mode),
    .ext_count        (ext_count),
    .slice_credit     (slice_credit),
    .response_release (response_release),
    .route_release    (route_release),
    .credit           (credit),
    .response_free    (response_free),
    .route_full       (route_full),
    .quiet            (quiet)
  );

  // SPINE: STATUS RETURN
  riu_spine_status u_spine_status (
    .clk                (clk),
    .core_rst           (core_rst),
    .slice_busy         (slice_busy),
    .slice_unique_count (slice_unique_count),
    .slice_err_table    (slice_err_table),
    .slice_err_list     (slice_err_list),
    .busy               (status_busy),
    .unique_count       (status_unique_count),
    .err_table          (status_err_table),
    .err_list           (status_err_list)
  );

  // SPINE: REASSEMBLY
  riu_spine_reassembly u_spine_reassembly (
    .clk              (clk),
    .core_rst         (core_rst),
    .route_push       (route_push),
    .route_slice      (route_slice),
    .route_upper      (route_upper),
    .route_last       (route_last),
    .route_quiet      (route_quiet),
    .response_release (response_release),
    .route_release    (route_release),
    .slice_resp_valid (slice_resp_valid),
    .slice_resp_id    (slice_resp_id),
    .unique_count     (batch_unique_count),
    .edge_valid       (edge_valid),
    .edge_data        (edge_data),
    .edge_last        (edge_last),
    .edge_ready       (edge_ready),
    .edge_finished    (edge_finished)
  );

  // SPINE: UNIQUE LIST
  riu_spine_unique u_spine_unique (
    .clk               (clk),
    .core_rst          (core_rst),
    .test_mode         (test_mode),
    .unique_mode       (unique_mode),
    .unique_count      (batch_unique_count),
    .low_mask          (batch_low_mask),
    .shift_select      (batch_shift_select),
    .pull              (pull),
    .slice_ulist_valid (slice_ulist_valid),
    .slice_ulist_data  (slice_ulist_data),
    .uniq_valid        (uniq_valid),
    .uniq_data         (uniq_data),
    .uniq_last         (uniq_last),
    .uniq_ready        (uniq_ready),
    .unique_finished   (unique_finished)
  );

  // SLICES
  assign slice_rst_n = !core_rst;

  riu_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .key_valid    (slice_key_valid[3:0]),
    .key_data     (slice_key_data),
    .cmd_valid    (slice_cmd_valid),
    .cmd_code     (slice_cmd_code),
    .base         (slice_base[11:0]),
    .ulist_pull   (slice_pull[0]),
    .credit       (slice_credit[1:0]),
    .resp_valid   (slice_resp_valid[1:0]),
    .resp_id      (slice_resp_id[31:0]),
    .ulist_valid  (slice_ulist_valid[0]),
    .ulist_data   (slice_ulist_data[111:0]),
    .busy         (slice_busy[0]),
    .unique_count (slice_unique_count[10:0]),
    .err_table    (slice_err_table[0]),
    .err_list     (slice_err_list[0])
  );

  riu_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .key_valid    (slice_key_valid[7:4]),
    .key_data     (slice_key_data),
    .cmd_valid    (slice_cmd_valid),
    .cmd_code     (slice_cmd_code),
    .base         (slice_base[23:12]),
    .ulist_pull   (slice_pull[1]),
    .credit       (slice_credit[3:2]),
    .resp_valid   (slice_resp_valid[3:2]),
    .resp_id      (slice_resp_id[63:32]),
    .ulist_valid  (slice_ulist_valid[1]),
    .ulist_data   (slice_ulist_data[223:112]),
    .busy         (slice_busy[1]),
    .unique_count (slice_unique_count[21:11]),
    .err_table    (slice_err_table[1]),
    .err_list     (slice_err_list[1])
  );

  riu_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .key_valid    (slice_key_valid[11:8]),
    .key_data     (slice_key_data),
    .cmd_valid    (slice_cmd_valid),
    .cmd_code     (slice_cmd_code),
    .base         (slice_base[35:24]),
    .ulist_pull   (slice_pull[2]),
    .credit       (slice_credit[5:4]),
    .resp_valid   (slice_resp_valid[5:4]),
    .resp_id      (slice_resp_id[95:64]),
    .ulist_valid  (slice_ulist_valid[2]),
    .ulist_data   (slice_ulist_data[335:224]),
    .busy         (slice_busy[2]),
    .unique_count (slice_unique_count[32:22]),
    .err_table    (slice_err_table[2]),
    .err_list     (slice_err_list[2])
  );

  riu_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .key_valid    (slice_key_valid[15:12]),
    .key_data     (slice_key_data),
    .cmd_valid    (slice_cmd_valid),
    .cmd_code     (slice_cmd_code),
    .base         (slice_base[47:36]),
    .ulist_pull   (slice_pull[3]),
    .credit       (slice_credit[7:6]),
    .resp_valid   (slice_resp_valid[7:6]),
    .resp_id      (slice_resp_id[127:96]),
    .ulist_valid  (slice_ulist_valid[3]),
    .ulist_data   (slice_ulist_data[447:336]),
    .busy         (slice_busy[3]),
    .unique_count (slice_unique_count[43:33]),
    .err_table    (slice_err_table[3]),
    .err_list     (slice_err_list[3])
  );

  // The fabric chain and the top's share of the core chains are stitched in layout
  assign scan_out[8] = 1'b0;

endmodule
