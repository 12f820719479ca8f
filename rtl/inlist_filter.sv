// IN-list filter
module inlist_filter #(
  parameter int REPLAY_ENTRIES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [5:0]   m_axis_tuser,

  output logic         pwr_req,
  input  logic         pwr_ack,

  input  logic         tck,
  input  logic         tap_reset,
  input  logic         tap_sel,
  input  logic         tap_capture,
  input  logic         tap_shift,
  input  logic         tap_update,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Lane credits, equal to the lane queue depth that table_domain takes by default
  localparam int LANE_QUEUE_DEPTH = 8;

  // Gate the always-on chain ends with scan_mode, so that scan_out[23:18] is 0 outside scan mode:
  // those chains end on registers without reset. Scan stitching in layout connects each chain's
  // last flop to its gate's data input, which the RTL ties to 0.
  logic [5:0] always_on_scan_ends;

  assign always_on_scan_ends = '0;

  scan_gate #(
    .WIDTH(6)
  ) u_scan_gate (
    .data_in  (always_on_scan_ends),
    .scan_mode(scan_mode),
    .data_out (scan_out[23:18])
  );

  // Synchronize the reset
  logic core_rst;

  reset_sync u_reset_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .rst  (core_rst)
  );

  // Fan the reset out with one kept register per unit, because synthesis would otherwise merge the identical registers
  logic rst_ingress;
  logic rst_decoder;
  logic rst_bypass;
  logic rst_egress;
  logic rst_sequencer;
  logic rst_bist;

  (* keep *)
  always_ff @(posedge core_clk) begin
    rst_ingress <= core_rst;
    rst_decoder <= core_rst;
    rst_bypass <= core_rst;
    rst_egress <= core_rst;
    rst_sequencer <= core_rst;
    rst_bist <= core_rst;
  end

  // Power sequencer
  logic power_request;
  logic table_on;
  logic power_fault;
  logic isolate_request;
  logic table_reset;
  logic table_clock_enable;

  power_sequencer u_power_sequencer (
    .clk               (core_clk),
    .rst               (rst_sequencer),
    .scan_mode         (scan_mode),
    .pwr_req           (pwr_req),
    .pwr_ack           (pwr_ack),
    .power_request     (power_request),
    .table_on          (table_on),
    .power_fault       (power_fault),
    .isolate_request   (isolate_request),
    .table_reset       (table_reset),
    .table_clock_enable(table_clock_enable)
  );

  // Copy the isolation enable into each pocket, kept apart like the reset tree
  logic isolate_ingress;
  logic isolate_egress;
  logic isolate_left;

  (* keep *)
  always_ff @(posedge core_clk) begin
    isolate_ingress <= isolate_request;
    isolate_egress <= isolate_request;
    isolate_left <= isolate_request;
  end

  // Hold isolation inactive in scan mode so that table scan data reaches the ports
  logic clamp_ingress;
  logic clamp_egress;
  logic clamp_left;

  assign clamp_ingress = isolate_ingress && !scan_mode;
  assign clamp_egress = isolate_egress && !scan_mode;
  assign clamp_left = isolate_left && !scan_mode;

  // Table clock gate
  logic table_clk;

  clock_gate u_table_clock_gate (
    .clk        (core_clk),
    .enable     (table_clock_enable),
    .test_enable(scan_mode),
    .gated_clk  (table_clk)
  );

  // Ingress
  logic         hold;
  logic         use_table;
  logic         config_valid;
  logic         config_header;
  logic         config_last;
  logic [255:0] config_data;
  logic [3:0]   config_rows;
  logic         config_ready;
  logic [255:0] beat_data;
  logic [3:0]   beat_rows;
  logic         beat_last;
  logic         beat_valid;
  logic [5:0]   beat_slot;
  logic [3:0]   lane_credit;
  logic         table_retired;
  logic [6:0]   inside_count;
  logic         issue_bypass_valid;
  logic         issue_bypass_ready;
  logic [3:0]   issue_bypass_ready_word;
  logic         bist_request;
  logic         start_due;

  ingress #(
    .LANE_CREDITS(LANE_QUEUE_DEPTH)
  ) u_ingress (
    .clk          (core_clk),
    .rst          (rst_ingress),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .hold         (hold),
    .use_table    (use_table),
    .start_request(bist_request),
    .start_due    (start_due),
    .config_valid (config_valid),
    .config_header(config_header),
    .config_last  (config_last),
    .config_data  (config_data),
    .config_rows  (config_rows),
    .config_ready (config_ready),
    .beat_data    (beat_data),
    .beat_rows    (beat_rows),
    .beat_last    (beat_last),
    .table_reset  (table_reset),
    .beat_valid   (beat_valid),
    .beat_slot    (beat_slot),
    .lane_credit  (lane_credit),
    .beat_retired (table_retired),
    .inside_count (inside_count),
    .bypass_valid (issue_bypass_valid),
    .bypass_ready (issue_bypass_ready),
    .bypass_ready_word(issue_bypass_ready_word)
  );

  // Configuration decoder
  logic         select_all;
  logic         unfiltered;
  logic         filter_not_in;
  logic         bypass_valid;
  logic [3:0]   bypass_valid_word;
  logic         egress_ready;
  logic [3:0]   egress_ready_word;
  logic         load_valid;
  logic         load_header;
  logic         load_last;
  logic [255:0] load_data;
  logic [3:0]   load_rows;
  logic         load_ready;
  logic         status_valid;
  logic         status_ready;
  logic [10:0]  status_count;
  logic         status_failed;
  logic [10:0]  status_index;
  logic         bist_running;
  logic         bist_start;
  logic         report_valid;
  logic [10:0]  report_count;
  logic         report_failed;
  logic         report_fault;
  logic [10:0]  report_index;
  logic [6:0]   report_lost;

  config_decoder u_config_decoder (
    .clk          (core_clk),
    .rst          (rst_decoder),
    .config_valid (config_valid),
    .config_header(config_header),
    .config_last  (config_last),
    .config_data  (config_data),
    .config_rows  (config_rows),
    .config_ready (config_ready),
    .hold         (hold),
    .use_table    (use_table),
    .select_all   (select_all),
    .unfiltered   (unfiltered),
    .filter_not_in(filter_not_in),
    .ingress_busy (issue_bypass_valid),
    .bypass_busy  (bypass_valid),
    .egress_busy  (m_axis_tvalid),
    .inside_count (inside_count),
    .power_request(power_request),
    .table_on     (table_on),
    .power_fault  (power_fault),
    .load_valid   (load_valid),
    .load_header  (load_header),
    .load_last    (load_last),
    .load_data    (load_data),
    .load_rows    (load_rows),
    .load_ready   (load_ready),
    .status_valid (status_valid),
    .status_ready (status_ready),
    .status_count (status_count),
    .status_failed(status_failed),
    .status_index (status_index),
    .start_due    (start_due),
    .bist_running (bist_running),
    .bist_start   (bist_start),
    .report_valid (report_valid),
    .report_ready (egress_ready),
    .report_count (report_count),
    .report_failed(report_failed),
    .report_fault (report_fault),
    .report_index (report_index),
    .report_lost  (report_lost)
  );

  // Bypass path
  logic [255:0] bypass_data;
  logic [31:0]  bypass_keep;
  logic [3:0]   bypass_bitmap;
  logic         bypass_unfiltered;
  logic         bypass_last;

  bypass_path u_bypass_path (
    .clk           (core_clk),
    .rst           (rst_bypass),
    .in_valid      (issue_bypass_valid),
    .in_ready      (issue_bypass_ready),
    .in_ready_word (issue_bypass_ready_word),
    .in_data       (beat_data),
    .in_rows       (beat_rows),
    .in_last       (beat_last),
    .select_all    (select_all),
    .unfiltered    (unfiltered),
    .out_valid     (bypass_valid),
    .out_valid_word(bypass_valid_word),
    .out_ready     (egress_ready),
    .out_ready_word(egress_ready_word),
    .out_data      (bypass_data),
    .out_keep      (bypass_keep),
    .out_bitmap    (bypass_bitmap),
    .out_unfiltered(bypass_unfiltered),
    .out_last      (bypass_last)
  );

  // Switched domain
  logic [3:0]   table_lane_credit;
  logic         table_out_valid;
  logic [255:0] table_out_data;
  logic [3:0]   table_out_bitmap;
  logic         table_out_last;
  logic         table_load_ready;
  logic         table_status_valid;
  logic [10:0]  table_status_count;
  logic         table_status_failed;
  logic [10:0]  table_status_index;
  logic         table_bist_done;
  logic [11:0]  table_bist_fail;

  logic [17:0] table_scan_out;

  table_domain #(
    .REPLAY_ENTRIES(REPLAY_ENTRIES)
  ) u_table (
    .clk          (table_clk),
    .rst          (table_reset),
    .scan_mode    (scan_mode),
    .beat_valid   (beat_valid),
    .beat_slot    (beat_slot),
    .beat_data    (beat_data),
    .beat_rows    (beat_rows),
    .beat_last    (beat_last),
    .lane_credit  (table_lane_credit),
    .filter_not_in(filter_not_in),
    .out_valid    (table_out_valid),
    .out_ready    (egress_ready),
    .out_data     (table_out_data),
    .out_bitmap   (table_out_bitmap),
    .out_last     (table_out_last),
    .load_valid   (load_valid),
    .load_header  (load_header),
    .load_last    (load_last),
    .load_data    (load_data),
    .load_rows    (load_rows),
    .load_ready   (table_load_ready),
    .status_valid (table_status_valid),
    .status_ready (status_ready),
    .status_count (table_status_count),
    .status_failed(table_status_failed),
    .status_index (table_status_index),
    .bist_start   (bist_start),
    .bist_done    (table_bist_done),
    .bist_fail    (table_bist_fail),
    .scan_out     (table_scan_out)
  );

  // Clamp the switched domain's chain ends with scan_mode in the left pocket, so that they are 0
  // outside scan mode, with the table on or off; the table is always on while scan_mode is 1
  scan_gate #(
    .WIDTH(18)
  ) u_iso_scan (
    .data_in  (table_scan_out),
    .scan_mode(scan_mode),
    .data_out (scan_out[17:0])
  );

  // Clamp the loader and credit signals in the ingress pocket
  iso_and #(
    .WIDTH(29)
  ) u_iso_ingress (
    .data_in ({table_lane_credit, table_load_ready, table_status_valid, table_status_count,
               table_status_failed, table_status_index}),
    .isolate (clamp_ingress),
    .data_out({lane_credit, load_ready, status_valid, status_count, status_failed, status_index})
  );

  // Clamp the retired beats in the egress pocket
  logic         out_valid;
  logic [255:0] out_data;
  logic [3:0]   out_bitmap;
  logic         out_last;

  iso_and #(
    .WIDTH(262)
  ) u_iso_egress (
    .data_in ({table_out_valid, table_out_data, table_out_bitmap, table_out_last}),
    .isolate (clamp_egress),
    .data_out({out_valid, out_data, out_bitmap, out_last})
  );

  // Clamp the BIST result to 1 in the left pocket
  logic        bist_table_done;
  logic [11:0] bist_table_fail;

  iso_or #(
    .WIDTH(13)
  ) u_iso_left (
    .data_in ({table_bist_done, table_bist_fail}),
    .isolate (clamp_left),
    .data_out({bist_table_done, bist_table_fail})
  );

  // Egress
  egress u_egress (
    .clk              (core_clk),
    .rst              (rst_egress),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .ready            (egress_ready),
    .ready_word       (egress_ready_word),
    .bypass_valid     (bypass_valid),
    .bypass_valid_word(bypass_valid_word),
    .bypass_data      (bypass_data),
    .bypass_keep      (bypass_keep),
    .bypass_bitmap    (bypass_bitmap),
    .bypass_unfiltered(bypass_unfiltered),
    .bypass_last      (bypass_last),
    .table_valid      (out_valid),
    .table_data       (out_data),
    .table_bitmap     (out_bitmap),
    .table_last       (out_last),
    .table_retired    (table_retired),
    .report_valid     (report_valid),
    .report_count     (report_count),
    .report_failed    (report_failed),
    .report_fault     (report_fault),
    .report_index     (report_index),
    .report_lost      (report_lost)
  );

  // Memory BIST control and results
  logic        tap_start;
  logic        bist_done;
  logic [11:0] bist_fail;
  logic        tap_done_synced;

  bist_control u_bist_control (
    .clk        (core_clk),
    .rst        (rst_bist),
    .start_level(tap_start),
    .request    (bist_request),
    .bist_start (bist_start),
    .running    (bist_running),
    .power_fault(power_fault),
    .table_done (bist_table_done),
    .table_fail (bist_table_fail),
    .done       (bist_done),
    .fail       (bist_fail),
    .done_seen  (tap_done_synced)
  );

  // Test-data register
  tap_register u_tap_register (
    .tck          (tck),
    .tap_reset    (tap_reset),
    .tap_sel      (tap_sel),
    .tap_capture  (tap_capture),
    .tap_shift    (tap_shift),
    .tap_update   (tap_update),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .table_powered(table_on),
    .done_synced  (tap_done_synced),
    .start        (tap_start)
  );

endmodule
