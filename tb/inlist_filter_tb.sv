// IN-list filter testbench
`timescale 1ns/1ps

module inlist_filter_tb;

  // Load cases in tests/cases/loads.hex
  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_BASIC_IN = 1;
  localparam int CASE_BASIC_NOT_IN = 2;
  localparam int CASE_REPEATS = 3;
  localparam int CASE_C0_COLLIDE = 4;
  localparam int CASE_C0_ZERO = 5;
  localparam int CASE_EMPTY_IN = 6;
  localparam int CASE_EMPTY_NOT_IN = 7;
  localparam int CASE_FAIL_SEED_ZERO = 8;
  localparam int CASE_FAIL_RANDOM = 9;
  localparam int CASE_RESEED = 10;
  localparam int CASE_OVERFLOW = 11;
  localparam int CASE_RANDOM_A = 12;
  localparam int CASE_RANDOM_B = 13;
  localparam int CASE_RANDOM_C = 14;
  localparam int CASE_RANDOM_D = 15;
  localparam int CASE_STRESS = 16;
  localparam int CASE_C0_LAST = 17;
  localparam int CASE_C0_LAST_DROPPED = 18;
  localparam int CASE_COUNT = 19;

  // Key sets in tests/cases/bank_keys.hex
  localparam int KEYS_SHARED_BANKS = 0;
  localparam int KEYS_BACK_TO_BACK = 1;
  localparam int KEYS_REPLAY_FULL = 2;
  localparam int KEYS_SINGLE_HIGH_ROW = 3;
  localparam int KEYS_SKEW_IN = 4;
  localparam int KEYS_SKEW_NOT_IN = 5;
  localparam int KEYS_EMPTY_ROWS_IN = 6;
  localparam int KEYS_EMPTY_ROWS_NOT_IN = 7;
  localparam int KEYS_C0_ROWS_IN = 8;
  localparam int KEYS_C0_ROWS_NOT_IN = 9;
  localparam int KEYS_COUNT = 10;

  localparam int CASE_WORDS = 16384;
  localparam int KEY_WORDS = 8192;
  localparam logic [15:0] CASE_TAG = 16'hCA5E;
  localparam logic [15:0] KEYS_TAG = 16'hB4CE;

  localparam logic [5:0] USER_STATUS = 6'b010000;
  localparam logic [11:0] FLAGS_ALL = 12'hFFF;
  localparam logic [11:0] FLAGS_BANKS = 12'h0FF;
  localparam logic [11:0] FLAGS_REORDER = 12'hF00;
  localparam int unsigned STALL_LIMIT = 40000;

  // Fixed power sequence latencies in core_clk edges (interface specification, Power handshake)
  localparam int unsigned POWER_DOWN_EDGES = 10;
  localparam int unsigned BIST_BYPASS_EDGES = 2595;
  localparam int unsigned BIST_RUN_CYCLES = 2565;

  // Done rises about 70 core_clk cycles after a reset, and the capture stage sees it two tck edges later
  localparam int unsigned RESET_DONE_TCK = 8;

  // Data beats that the ingress can hold while a BIST start waits
  localparam int unsigned HELD_BEATS = 2;

  typedef enum logic [1:0] {
    MODE_BYPASS,
    MODE_IN,
    MODE_NOT_IN
  } mode_t;

  typedef enum logic [1:0] {
    WINDOW_NONE,
    WINDOW_BIST,
    WINDOW_FAULT
  } window_t;

  typedef enum logic [1:0] {
    READY_ALWAYS,
    READY_TOGGLE,
    READY_RANDOM,
    READY_NEVER
  } ready_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic         user;
  } in_beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic [5:0]   user;
    logic         last;
  } out_beat_t;

  typedef struct packed {
    logic        is_status;
    logic        replaceable;
    window_t     window;
    logic [2:0]  rows;
    logic [31:0] number;
    logic [31:0] not_before;
    out_beat_t   primary;
    out_beat_t   alternate;
  } expect_t;

  typedef struct packed {
    logic [15:0] case_number;
    logic [10:0] count;
    logic        failed;
    logic [10:0] index;
    logic        fault;
    logic        replaced;
  } load_expect_t;

  // Run settings
  string       test_name = "";
  int unsigned seed = 1;
  real         period_ns = 1.0;
  // Keep tck just off 20 ns, so that its edges drift across the core clock
  real         tck_period_ns = 20.13;
  logic        fault_fakeram = 1'b0;
  logic        fault_regfile = 1'b0;
  logic        failed = 1'b0;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [5:0]   m_axis_tuser;
  logic         pwr_req;
  logic         pwr_ack;
  logic         tck = 1'b0;
  logic         tap_reset = 1'b1;
  logic         tap_sel = 1'b0;
  logic         tap_capture = 1'b0;
  logic         tap_shift = 1'b0;
  logic         tap_update = 1'b0;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  inlist_filter dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .pwr_req       (pwr_req),
    .pwr_ack       (pwr_ack),
    .tck           (tck),
    .tap_reset     (tap_reset),
    .tap_sel       (tap_sel),
    .tap_capture   (tap_capture),
    .tap_shift     (tap_shift),
    .tap_update    (tap_update),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Power manager
  logic        checking = 1'b0;
  int unsigned rise_min = 4;
  int unsigned rise_max = 60;
  int unsigned fall_min = 4;
  int unsigned fall_max = 60;
  logic        drop_request = 1'b0;
  int unsigned supply_violations;
  int unsigned supply_drops;

  // The handshake is not checked while scan_mode forces pwr_req
  logic supply_checking;
  assign supply_checking = checking && !scan_mode;

  power_manager_model power_manager (
    .clk          (core_clk),
    .checking     (supply_checking),
    .core_rst_n   (core_rst_n),
    .pwr_req      (pwr_req),
    .pwr_ack      (pwr_ack),
    .rise_min     (rise_min),
    .rise_max     (rise_max),
    .fall_min     (fall_min),
    .fall_max     (fall_max),
    .drop_request (drop_request),
    .violations   (supply_violations),
    .drops        (supply_drops)
  );

  // Case memories
  logic [63:0] case_words [CASE_WORDS];
  logic [63:0] key_words [KEY_WORDS];

  // Stream model
  in_beat_t     ingress_queue [$];
  expect_t      expected [$];
  load_expect_t load_expected [$];
  mode_t        model_mode = MODE_BYPASS;
  logic         model_list_valid = 1'b0;
  logic         member_set [logic [63:0]];
  logic         pending_set [logic [63:0]];
  logic [63:0]  list_values [$];
  logic [63:0]  decoy_values [$];
  int           list_case = -1;
  window_t      window = WINDOW_NONE;
  logic         cut_passed = 1'b0;
  logic         fault_armed = 1'b0;
  int unsigned  faults_seen = 0;
  logic         packet_start = 1'b1;
  logic         packet_config = 1'b0;
  int unsigned  config_beat = 0;
  logic [7:0]   config_opcode = '0;
  logic         config_mode_bit = 1'b0;

  // Counters
  int unsigned cycle_count = 0;
  int unsigned ingress_beats = 0;
  int unsigned egress_beats = 0;
  int unsigned egress_data_beats = 0;
  int unsigned status_beats = 0;
  int unsigned egress_values = 0;
  int unsigned last_ingress_cycle = 0;
  int unsigned last_egress_cycle = 0;

  // Power sequence timing
  int unsigned edge_count = 0;
  logic        power_down_timed = 1'b0;
  logic        power_down_armed = 1'b0;
  int unsigned power_down_edge = 0;
  logic        bist_bypass_timed = 1'b0;
  logic        bist_ack_seen = 1'b0;
  int unsigned bist_ack_edge = 0;
  logic        timing_request = 1'b0;
  logic        timing_ack = 1'b0;

  // Stimulus controls
  int unsigned gap_pct = 0;
  ready_t      ready_mode = READY_ALWAYS;
  int unsigned ready_pct = 100;
  logic        feeder_on = 1'b0;
  int unsigned feeder_left = 0;
  int unsigned member_pct = 45;
  int unsigned decoy_pct = 5;
  int unsigned partial_pct = 0;
  int unsigned last_pct = 25;
  logic        open_packet = 1'b0;

  // Core-side monitor state
  logic        in_fire = 1'b0;
  int unsigned stall_cycles = 0;
  int unsigned longest_stall = 0;
  int unsigned quiet_cycles = 0;
  int unsigned longest_quiet = 0;
  logic        out_fire = 1'b0;
  int unsigned reset_edges = 0;
  int unsigned release_edges = 1000;
  logic        stall_pending = 1'b0;
  out_beat_t   stalled_beat = '0;

  // BIST results as the test data register shows them
  logic [11:0] flags_after_run = '0;

  // A BIST start taken by the block, whose run comes before the next data beat or header
  logic        start_pending = 1'b0;
  logic        start_timed = 1'b0;
  int unsigned start_cycle = 0;
  int unsigned start_data_beats = 0;

  // Messages and ending

  function automatic string show(input out_beat_t beat);
    return $sformatf("user %b keep %h last %b data %h %h %h %h", beat.user, beat.keep, beat.last,
                     beat.data[255:192], beat.data[191:128], beat.data[127:64], beat.data[63:0]);
  endfunction

  string fail_reason = "";

  task automatic fail(input string reason);
    if (!failed) begin
      fail_reason = reason;
      failed = 1'b1;
    end
  endtask

  always begin : report_failure
    wait (failed);
    $display("[%t] %s: %s", $realtime, test_name, fail_reason);
    $display("BENCH FAIL: %s", fail_reason);
    $finish;
  end

  task automatic note(input string text);
    $display("[%t] %s: %s", $realtime, test_name, text);
  endtask

  task automatic cycles(input int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  // Prediction

  function automatic logic row_valid(input logic [31:0] keep, input int row);
    return &keep[8*row +: 8];
  endfunction

  function automatic out_beat_t predict(input in_beat_t beat, input mode_t mode, input logic list_valid);
    out_beat_t   result;
    int          count;
    logic [63:0] value;
    logic        selected;
    result = '0;
    count = 0;
    for (int row = 0; row < 4; row++) begin
      value = beat.data[64*row +: 64];
      if (mode == MODE_BYPASS || !list_valid) begin
        selected = 1'b1;
      end else if (mode == MODE_IN) begin
        selected = member_set.exists(value);
      end else begin
        selected = !member_set.exists(value);
      end
      if (row_valid(beat.keep, row) && selected) begin
        result.data[64*count +: 64] = value;
        result.keep[8*count +: 8] = 8'hFF;
        result.user[row] = 1'b1;
        count++;
      end
    end
    result.user[5] = (mode != MODE_BYPASS) && !list_valid;
    result.last = beat.last;
    return result;
  endfunction

  function automatic out_beat_t status_beat(input logic [10:0] count, input logic load_failed,
                                            input logic [10:0] index);
    out_beat_t result;
    result = '0;
    result.data[10:0] = count;
    result.data[16] = load_failed;
    result.data[74:64] = index;
    result.keep = '1;
    result.user = USER_STATUS;
    result.last = 1'b1;
    return result;
  endfunction

  function automatic out_beat_t fault_beat(input logic [6:0] lost);
    out_beat_t result;
    result = '0;
    result.data[17] = 1'b1;
    result.data[134:128] = lost;
    result.keep = '1;
    result.user = USER_STATUS;
    result.last = 1'b1;
    return result;
  endfunction

  // Ingress side of the stream model

  task automatic data_beat_in(input in_beat_t beat);
    expect_t entry;
    entry = '0;
    entry.window = window;
    entry.number = ingress_beats;

    // A beat after a timed start waits for the whole run, and only the ingress buffer takes beats meanwhile
    if (start_timed && cycle_count - start_cycle < BIST_RUN_CYCLES) begin
      entry.not_before = start_cycle + BIST_RUN_CYCLES;
      start_data_beats++;
      if (start_data_beats > HELD_BEATS) begin
        fail($sformatf("%0d data beats transferred in the %0d cycles after the BIST start, at most %0d fit the ingress",
                       start_data_beats, cycle_count - start_cycle, HELD_BEATS));
      end
    end
    for (int row = 0; row < 4; row++) begin
      entry.rows += {2'b00, row_valid(beat.keep, row)};
    end
    entry.primary = predict(beat, model_mode, model_list_valid);
    entry.alternate = predict(beat, model_mode, 1'b0);
    expected.push_back(entry);
  endtask

  task automatic finish_config();
    load_expect_t load;
    expect_t      entry;
    case (config_opcode)
      8'h01: begin
        if (load_expected.size() == 0) begin
          fail("a load packet left the testbench without an expected status");
        end
        load = load_expected.pop_front();
        model_mode = config_mode_bit ? MODE_NOT_IN : MODE_IN;
        entry = '0;
        entry.is_status = 1'b1;
        entry.replaceable = load.fault;
        entry.number = ingress_beats;
        entry.primary = status_beat(load.count, load.failed, load.index);
        if (!load.replaced) begin
          expected.push_back(entry);
        end
        if (load.fault || load.failed) begin
          model_list_valid = 1'b0;
        end else begin
          if (pending_set.size() != int'(load.count)) begin
            fail($sformatf("case %0d: the case file counts %0d distinct constants, the packet holds %0d",
                           load.case_number, load.count, pending_set.size()));
          end
          member_set = pending_set;
          model_list_valid = 1'b1;
        end
      end
      8'h02: begin
        model_mode = MODE_BYPASS;
        model_list_valid = 1'b0;
      end
      default: begin
      end
    endcase
  endtask

  task automatic config_beat_in(input in_beat_t beat);
    if (config_beat == 0) begin
      config_opcode = beat.data[7:0];
      config_mode_bit = beat.data[8];
      pending_set.delete();

      // Time the power-down of a bypass packet that finds the table on and every earlier beat gone
      if (config_opcode == 8'h02 && expected.size() == 0 && !m_axis_tvalid && pwr_req && pwr_ack &&
          window == WINDOW_NONE && !fault_armed && !scan_mode) begin
        power_down_timed = 1'b1;
      end

      // A BIST start taken before this packet has run by the time the packet acts
      if (window == WINDOW_BIST) begin
        window = WINDOW_NONE;
        model_list_valid = 1'b0;
      end
    end else if (config_opcode == 8'h01) begin
      for (int row = 0; row < 4; row++) begin
        if (row_valid(beat.keep, row)) begin
          pending_set[beat.data[64*row +: 64]] = 1'b1;
        end
      end
    end
    config_beat++;
    if (beat.last) begin
      finish_config();
    end
  endtask

  task automatic ingress_accept(input in_beat_t beat);
    ingress_beats++;
    if (packet_start) begin
      packet_config = beat.user;
      config_beat = 0;
    end

    // The run of a waiting start comes before this beat unless the beat continues a configuration packet
    if (start_pending && (packet_start || !packet_config)) begin
      if (start_timed && cycle_count - start_cycle < 5) begin
        fail("testbench: a beat was transferred while the BIST start crossed into core_clk");
      end
      start_pending = 1'b0;
      model_list_valid = 1'b0;
    end
    if (packet_config) begin
      config_beat_in(beat);
    end else begin
      data_beat_in(beat);
    end
    packet_start = beat.last;
  endtask

  // Egress side of the stream model

  task automatic mismatch(input expect_t entry, input out_beat_t got, input out_beat_t want);
    $display("  egress beat %0d (%s of ingress beat %0d)", egress_beats,
             entry.is_status ? "status" : "data", entry.number);
    $display("  expected %s", show(want));
    $display("  got      %s", show(got));
    fail($sformatf("egress beat %0d differs from the prediction", egress_beats));
  endtask

  task automatic take_fault_status(input out_beat_t got);
    int unsigned lost;
    lost = 32'(got.data[134:128]);
    if (got != fault_beat(got.data[134:128])) begin
      $display("  got %s", show(got));
      fail("power-fault status beat has stray bits set");
    end
    for (int unsigned k = 0; k < lost; k++) begin
      if (expected.size() == 0 || expected[0].is_status) begin
        fail($sformatf("power-fault status counts %0d lost beats, only %0d data beats were in flight", lost, k));
      end
      void'(expected.pop_front());
    end
    if (expected.size() != 0 && expected[0].replaceable) begin
      void'(expected.pop_front());
    end else if (load_expected.size() != 0 && load_expected[0].fault) begin

      // The fault hit the load before its last beat was taken
      load_expected[0].replaced = 1'b1;
    end
    fault_armed = 1'b0;
    faults_seen++;
    cut_passed = 1'b1;
    status_beats++;
    note($sformatf("power-fault status beat, %0d data beats lost", lost));
  endtask

  task automatic check_egress(input out_beat_t got);
    expect_t entry;
    egress_beats++;
    if (got.user == USER_STATUS && got.data[17] && fault_armed) begin
      take_fault_status(got);
      return;
    end
    if (expected.size() == 0) begin
      $display("  got %s", show(got));
      fail($sformatf("egress beat %0d was not expected", egress_beats));
    end
    entry = expected.pop_front();
    if (entry.replaceable) begin
      $display("  got %s", show(got));
      fail("a load status left where the power-fault status was expected");
    end
    if (!entry.is_status && entry.not_before != 0 && cycle_count < entry.not_before) begin
      $display("  got %s", show(got));
      fail($sformatf("data beat of ingress beat %0d left %0d cycles after the BIST start, before the run could end",
                     entry.number, cycle_count - start_cycle));
    end
    case (entry.window)
      WINDOW_NONE: begin
        if (got != entry.primary) begin
          mismatch(entry, got, entry.primary);
        end
      end
      WINDOW_BIST: begin
        if (!cut_passed && got == entry.primary) begin
        end else if (got == entry.alternate) begin
          cut_passed = 1'b1;
        end else begin
          mismatch(entry, got, cut_passed ? entry.alternate : entry.primary);
        end
      end
      default: begin
        if (got != (cut_passed ? entry.alternate : entry.primary)) begin
          mismatch(entry, got, cut_passed ? entry.alternate : entry.primary);
        end
      end
    endcase
    if (entry.is_status) begin
      status_beats++;
    end else begin
      egress_data_beats++;
      egress_values += 32'(entry.rows);
    end
  endtask

  // Core-clock side: sample mid-cycle, drive a quarter cycle after the edge

  function automatic in_beat_t random_data_beat();
    in_beat_t    beat;
    int unsigned pick;
    logic [63:0] value;
    logic [7:0]  keep;
    logic        partial;
    beat = '0;
    partial = $urandom_range(99) < partial_pct;
    for (int row = 0; row < 4; row++) begin
      pick = $urandom_range(99);
      if (pick < member_pct && list_values.size() != 0) begin
        value = list_values[$urandom_range(list_values.size() - 1)];
      end else if (pick < member_pct + decoy_pct && decoy_values.size() != 0) begin
        value = decoy_values[$urandom_range(decoy_values.size() - 1)];
      end else if (pick < member_pct + decoy_pct + 2) begin
        value = $urandom_range(1) != 0 ? 64'd0 : '1;
      end else begin
        value = {$urandom, $urandom};
      end
      keep = 8'hFF;
      if (partial && $urandom_range(2) == 0) begin
        case ($urandom_range(3))
          0: keep = 8'h00;
          1: keep = 8'h7F;
          2: keep = 8'hFE;
          default: keep = 8'h01 << $urandom_range(7);
        endcase

        // Fill dropped rows with list values, which must still never be selected
        if (list_values.size() != 0 && $urandom_range(1) == 0) begin
          value = list_values[$urandom_range(list_values.size() - 1)];
        end
      end
      beat.data[64*row +: 64] = value;
      beat.keep[8*row +: 8] = keep;
    end
    beat.last = $urandom_range(99) < last_pct;
    beat.user = 1'b0;
    return beat;
  endfunction

  function automatic void push_beat(input in_beat_t beat);
    ingress_queue.push_back(beat);
    open_packet = !beat.last;
  endfunction

  function automatic void close_packet();
    if (open_packet) begin
      push_beat({{8{$urandom}}, 32'hFFFFFFFF, 1'b1, 1'b0});
    end
  endfunction

  task automatic top_up_feeder();
    in_beat_t beat;
    while (feeder_on && ingress_queue.size() < 16) begin
      beat = random_data_beat();
      if (feeder_left == 1) begin
        beat.last = 1'b1;
        feeder_on = 1'b0;
      end
      if (feeder_left != 0) begin
        feeder_left--;
      end
      push_beat(beat);
    end
  endtask

  task automatic sample_core_side();
    out_beat_t got;
    in_fire = s_axis_tvalid && s_axis_tready;
    out_fire = m_axis_tvalid && m_axis_tready;
    got = {m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast};
    if (ingress_queue.size() == 0) begin
      last_ingress_cycle = cycle_count;
    end
    if (expected.size() == 0 || ready_mode == READY_NEVER) begin
      last_egress_cycle = cycle_count;
    end
    if (s_axis_tvalid && !s_axis_tready) begin
      stall_cycles++;
      if (stall_cycles > longest_stall) begin
        longest_stall = stall_cycles;
      end
    end else begin
      stall_cycles = 0;
    end

    // Count the cycles in which the ingress waits and no beat leaves
    if (s_axis_tvalid && !s_axis_tready && !out_fire) begin
      quiet_cycles++;
      if (quiet_cycles > longest_quiet) begin
        longest_quiet = quiet_cycles;
      end
    end else begin
      quiet_cycles = 0;
    end
    if (!checking) begin
      return;
    end
    if (supply_violations != 0) begin
      fail("the power handshake was broken");
    end

    // Outputs held in reset, transfers in the first edges of reset are lost
    if (!core_rst_n) begin
      stall_pending = 1'b0;
      if (reset_edges >= 4) begin
        if (s_axis_tready) begin
          fail($sformatf("s_axis_tready is 1 after %0d edges of core_rst_n", reset_edges));
        end
        if (m_axis_tvalid) begin
          fail($sformatf("m_axis_tvalid is 1 after %0d edges of core_rst_n", reset_edges));
        end
        if (pwr_req && !scan_mode) begin
          fail($sformatf("pwr_req is 1 after %0d edges of core_rst_n", reset_edges));
        end
      end
      return;
    end
    if (release_edges <= 3 && s_axis_tready) begin
      fail($sformatf("s_axis_tready rose %0d edges after core_rst_n was released", release_edges));
    end

    // Egress beat held while stalled
    if (stall_pending && (!m_axis_tvalid || got != stalled_beat)) begin
      $display("  held %s", show(stalled_beat));
      $display("  now  %s", show(got));
      fail("egress beat withdrawn or changed while m_axis_tready was 0");
    end
    stall_pending = m_axis_tvalid && !m_axis_tready;
    stalled_beat = got;

    if (out_fire) begin
      last_egress_cycle = cycle_count;
      check_egress(got);
    end
    if (in_fire) begin
      last_ingress_cycle = cycle_count;
      ingress_accept(ingress_queue[0]);
    end
  endtask

  task automatic drive_core_side();
    in_beat_t beat;

    // Ingress
    if (in_fire) begin
      void'(ingress_queue.pop_front());
      s_axis_tvalid = 1'b0;
    end
    top_up_feeder();
    if (!s_axis_tvalid) begin
      if (ingress_queue.size() != 0 && $urandom_range(99) >= gap_pct) begin
        beat = ingress_queue[0];
        s_axis_tvalid = 1'b1;
      end else begin
        beat = {{8{$urandom}}, $urandom, 2'($urandom)};
      end
      s_axis_tdata = beat.data;
      s_axis_tkeep = beat.keep;
      s_axis_tlast = beat.last;
      s_axis_tuser = beat.user;
    end

    // Egress ready
    case (ready_mode)
      READY_ALWAYS: m_axis_tready = 1'b1;
      READY_TOGGLE: m_axis_tready = !m_axis_tready;
      READY_RANDOM: m_axis_tready = $urandom_range(99) < ready_pct;
      default:      m_axis_tready = 1'b0;
    endcase
  endtask

  // Count the edges that the block has seen in and out of reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
    end else begin
      reset_edges <= 0;
      if (release_edges < 1000) begin
        release_edges <= release_edges + 1;
      end
    end
  end

  // Time the power sequence at the ports, a fifth of a cycle after each rising edge
  always begin : power_timing
    @(posedge core_clk);
    edge_count++;

    // A header sampled before this edge transfers on it
    if (power_down_timed) begin
      power_down_timed = 1'b0;
      power_down_armed = 1'b1;
      power_down_edge = edge_count;
    end
    #(period_ns / 5.0);
    if (!core_rst_n || fault_armed || scan_mode) begin
      power_down_armed = 1'b0;
      bist_bypass_timed = 1'b0;
      bist_ack_seen = 1'b0;
    end

    // pwr_req falls a fixed number of edges after the bypass header
    if (power_down_armed && !pwr_req) begin
      power_down_armed = 1'b0;
      if (edge_count - power_down_edge != POWER_DOWN_EDGES) begin
        fail($sformatf("pwr_req fell %0d edges after the bypass header, not %0d", edge_count - power_down_edge,
                       POWER_DOWN_EDGES));
      end
      note($sformatf("pwr_req fell %0d edges after the bypass header", edge_count - power_down_edge));
    end else if (power_down_armed && edge_count - power_down_edge >= POWER_DOWN_EDGES) begin
      fail($sformatf("pwr_req still 1 %0d edges after the bypass header", edge_count - power_down_edge));
    end

    // A BIST run that powers the table up in bypass mode holds pwr_req a fixed number of edges after pwr_ack rises
    if (bist_bypass_timed && !bist_ack_seen && pwr_req && pwr_ack && !timing_ack) begin
      bist_ack_seen = 1'b1;
      bist_ack_edge = edge_count;
    end else if (bist_ack_seen && timing_request && !pwr_req) begin
      bist_bypass_timed = 1'b0;
      bist_ack_seen = 1'b0;
      if (edge_count - bist_ack_edge != BIST_BYPASS_EDGES) begin
        fail($sformatf("BIST in bypass mode: pwr_req fell %0d edges after pwr_ack rose, not %0d",
                       edge_count - bist_ack_edge, BIST_BYPASS_EDGES));
      end
      note($sformatf("BIST in bypass mode: pwr_req fell %0d edges after pwr_ack rose", edge_count - bist_ack_edge));
    end else if (bist_ack_seen && edge_count - bist_ack_edge >= BIST_BYPASS_EDGES) begin
      fail($sformatf("BIST in bypass mode: pwr_req still 1 %0d edges after pwr_ack rose", edge_count - bist_ack_edge));
    end
    timing_request = pwr_req;
    timing_ack = pwr_ack;
  end

  always begin : core_side
    @(negedge core_clk);
    cycle_count++;
    sample_core_side();
    @(posedge core_clk);
    #(period_ns / 4.0);
    drive_core_side();
  end

  // Stall watchdog
  always begin : stall_watch
    @(posedge core_clk);
    if (checking && core_rst_n && !failed) begin
      if (cycle_count - last_egress_cycle > STALL_LIMIT) begin
        fail($sformatf("no egress beat for %0d cycles with %0d beats expected", STALL_LIMIT, expected.size()));
      end
      if (cycle_count - last_ingress_cycle > STALL_LIMIT) begin
        fail($sformatf("no ingress transfer for %0d cycles with %0d beats waiting", STALL_LIMIT,
                       ingress_queue.size()));
      end
    end
  end

  // Stimulus helpers

  task automatic feed(input int unsigned beats);
    feeder_left = beats;
    feeder_on = 1'b1;
  endtask

  task automatic stop_feeder();
    feeder_on = 1'b0;
    feeder_left = 0;
    close_packet();
  endtask

  task automatic wait_drain(input string what);
    int unsigned start;
    start = cycle_count;
    while (ingress_queue.size() != 0 || expected.size() != 0 || s_axis_tvalid) begin
      @(posedge core_clk);
      if (cycle_count - start > 400000) begin
        fail($sformatf("%s: not drained, %0d beats wait at the ingress and %0d at the egress", what,
                       ingress_queue.size(), expected.size()));
      end
    end
  endtask

  task automatic wait_feeder_done();
    while (feeder_on) begin
      @(posedge core_clk);
    end
  endtask

  function automatic in_beat_t words_beat(input logic [63:0] w0, input logic [63:0] w1, input logic [63:0] w2,
                                          input logic [63:0] w3, input logic [31:0] keep, input logic last,
                                          input logic user);
    in_beat_t beat;
    beat.data = {w3, w2, w1, w0};
    beat.keep = keep;
    beat.last = last;
    beat.user = user;
    return beat;
  endfunction

  task automatic load_packet(input int number, input logic fault);
    int unsigned  base;
    int unsigned  beats;
    int unsigned  word;
    load_expect_t load;
    in_beat_t     beat;
    close_packet();
    base = 32'(case_words[1 + number]);
    if (case_words[base][63:48] != CASE_TAG || case_words[base][47:32] != 16'(number)) begin
      fail($sformatf("tests/cases/loads.hex has no case %0d at word %0d", number, base));
    end
    beats = case_words[base][31:0];
    load.case_number = 16'(number);
    load.count = case_words[base + 1][10:0];
    load.failed = case_words[base + 1][16];
    load.index = case_words[base + 2][10:0];
    load.fault = fault;
    load.replaced = 1'b0;
    load_expected.push_back(load);
    list_case = number;
    list_values.delete();
    decoy_values.delete();
    for (int unsigned k = 0; k < beats; k++) begin
      word = base + 4 + 6 * k;
      beat = words_beat(case_words[word], case_words[word + 1], case_words[word + 2], case_words[word + 3],
                        case_words[word + 4][31:0], case_words[word + 5][0], case_words[word + 5][1]);
      push_beat(beat);
      if (k != 0) begin
        for (int row = 0; row < 4; row++) begin
          if (row_valid(beat.keep, row)) begin
            list_values.push_back(beat.data[64*row +: 64]);
          end else begin
            decoy_values.push_back(beat.data[64*row +: 64]);
          end
        end
      end
    end
    note($sformatf("load case %0d: %0d constants, expect count %0d failed %0d index %0d", number,
                   list_values.size(), load.count, load.failed, load.index));
    if (fault) begin
      note("supply fault expected during this load");
    end
  endtask

  task automatic config_packet(input logic [63:0] header, input int unsigned body_beats);
    close_packet();
    push_beat(words_beat(header, {$urandom, $urandom}, {$urandom, $urandom}, {$urandom, $urandom}, $urandom,
                         body_beats == 0, 1'b1));
    for (int unsigned k = 0; k < body_beats; k++) begin
      push_beat(words_beat({$urandom, $urandom}, {$urandom, $urandom}, {$urandom, $urandom},
                           {$urandom, $urandom}, $urandom, k == body_beats - 1, 1'(($urandom))));
    end
  endtask

  task automatic all_constants(input int passes);
    int unsigned size;
    logic [63:0] row_value [4];
    size = list_values.size();
    close_packet();
    if (size == 0) begin
      return;
    end
    for (int pass = 0; pass < passes; pass++) begin
      for (int unsigned start = 0; start < size; start += 4) begin
        for (int row = 0; row < 4; row++) begin
          row_value[row] = list_values[(start + row + pass) % size];
        end
        push_beat(words_beat(row_value[0], row_value[1], row_value[2], row_value[3], '1,
                             start + 4 >= size, 1'b0));
      end
    end
  endtask

  // Key sets made for one list, with the bitmaps that the model gives for them
  task automatic key_set(input int number);
    int unsigned base;
    int unsigned beats;
    int unsigned word;
    int          set_case;
    in_beat_t    beat;
    out_beat_t   want;
    close_packet();
    base = 32'(key_words[1 + number]);
    if (key_words[0][63:48] != KEYS_TAG || key_words[0][31:0] != 32'(KEYS_COUNT) ||
        key_words[base][63:48] != KEYS_TAG || key_words[base][47:40] != 8'(number)) begin
      fail($sformatf("tests/cases/bank_keys.hex has no key set %0d", number));
    end
    set_case = int'(key_words[base][39:32]);
    if (set_case != list_case || load_expected.size() != 0 || !model_list_valid || model_mode == MODE_BYPASS) begin
      fail($sformatf("key set %0d needs list %0d loaded, list %0d is", number, set_case, list_case));
    end
    beats = key_words[base][31:0];
    for (int unsigned k = 0; k < beats; k++) begin
      word = base + 1 + 6 * k;
      beat = words_beat(key_words[word], key_words[word + 1], key_words[word + 2], key_words[word + 3],
                        key_words[word + 4][31:0], key_words[word + 4][32], 1'b0);
      want = predict(beat, model_mode, 1'b1);
      if (want.user != key_words[word + 5][5:0]) begin
        fail($sformatf("model and testbench disagree on beat %0d of key set %0d", k, number));
      end
      push_beat(beat);
    end
    note($sformatf("key set %0d: %0d beats", number, beats));
  endtask

  // Stimulus service, so that each request is one wait in the tests

  typedef enum logic [1:0] {
    SEND_LOAD,
    SEND_CONFIG,
    SEND_CONSTANTS,
    SEND_KEYS
  } service_t;

  service_t    service_kind = SEND_LOAD;
  int unsigned service_number = 0;
  logic        service_flag = 1'b0;
  logic [63:0] service_word = '0;
  int unsigned service_posted = 0;
  int unsigned service_served = 0;

  always begin : stimulus_service
    wait (service_posted != service_served);
    case (service_kind)
      SEND_LOAD: load_packet(int'(service_number), service_flag);
      SEND_CONFIG: config_packet(service_word, service_number);
      SEND_CONSTANTS: all_constants(int'(service_number));
      default: key_set(int'(service_number));
    endcase
    service_served = service_posted;
  end

  task automatic request(input service_t kind, input int unsigned number, input logic flag, input logic [63:0] word);
    service_kind = kind;
    service_number = number;
    service_flag = flag;
    service_word = word;
    service_posted++;
    wait (service_served == service_posted);
  endtask

  task automatic send_load(input int number, input logic fault = 1'b0);
    request(SEND_LOAD, number, fault, '0);
  endtask

  task automatic send_config(input logic [63:0] header, input int unsigned body_beats);
    request(SEND_CONFIG, body_beats, 1'b0, header);
  endtask

  task automatic send_bypass();
    note("bypass packet");
    request(SEND_CONFIG, $urandom_range(2), 1'b0, {$urandom, 24'($urandom), 8'h02});
  endtask

  // Send every constant of the list, the second pass shifted by one lane
  task automatic send_all_constants(input int passes);
    request(SEND_CONSTANTS, passes, 1'b0, '0);
  endtask

  task automatic send_keys(input int number);
    request(SEND_KEYS, number, 1'b0, '0);
  endtask

  // Power manager and resets

  task automatic set_supply_delays(input int unsigned rise_low, input int unsigned rise_high,
                                   input int unsigned fall_low, input int unsigned fall_high);
    rise_min = rise_low;
    rise_max = rise_high;
    fall_min = fall_low;
    fall_max = fall_high;
  endtask

  task automatic wait_supply(input logic level, input string what);
    int unsigned start;
    start = cycle_count;
    while (!(pwr_req == level && pwr_ack == level)) begin
      @(posedge core_clk);
      if (cycle_count - start > 100000) begin
        fail($sformatf("%s: pwr_req and pwr_ack never both reached %b", what, level));
      end
    end
  endtask

  // Drop pwr_ack while requested, as a supply fault does
  task automatic drop_supply();
    wait_supply(1'b1, "supply fault");
    @(posedge core_clk);
    #(period_ns * 0.3);
    note("pwr_ack dropped without a request");
    fault_armed = 1'b1;
    drop_request = 1'b1;
    cycles(2);
    drop_request = 1'b0;
  endtask

  task automatic wait_fault_status();
    int unsigned start;
    start = cycle_count;
    while (fault_armed) begin
      @(posedge core_clk);
      if (cycle_count - start > 20000) begin
        fail("no power-fault status beat after pwr_ack fell");
      end
    end
  endtask

  function automatic real edge_phase();
    case ($urandom_range(3))
      0: return 0.15;
      1: return 0.35;
      2: return 0.65;
      default: return 0.85;
    endcase
  endfunction

  task automatic model_core_reset();
    if (!packet_start && packet_config) begin
      fail("testbench error: core reset inside a configuration packet");
    end
    expected.delete();
    model_mode = MODE_BYPASS;
    model_list_valid = 1'b0;
    packet_start = 1'b1;
    window = WINDOW_NONE;
    cut_passed = 1'b0;
    fault_armed = 1'b0;
    flags_after_run = FLAGS_ALL;
    start_pending = 1'b0;
    start_timed = 1'b0;
  endtask

  // Hold core_rst_n low for exactly the given number of cycles, at a random phase
  task automatic core_reset_at_phase(input int unsigned length, input real phase);
    core_rst_n = 1'b0;
    model_core_reset();
    repeat (length) @(posedge core_clk);
    #(period_ns * phase);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int unsigned length);
    real phase;
    phase = edge_phase();
    @(posedge core_clk);
    #(period_ns * phase);
    note($sformatf("core_rst_n for %0d cycles", length));
    core_reset_at_phase(length, phase);
  endtask

  // TAP, driven as the chip's controller does: states change after the rising edge of tck

  typedef enum logic [1:0] {
    TAP_STEP,
    TAP_SHIFT,
    TAP_SCAN,
    TAP_START
  } tap_kind_t;

  typedef struct packed {
    tap_kind_t   kind;
    logic [7:0]  count;
    logic [63:0] bits;
    logic        sel;
    logic        capture;
    logic        shift;
    logic        update;
    logic        tdi;
    logic        reset;
  } tap_order_t;

  tap_order_t  tap_order = '0;
  int unsigned tap_posted = 0;
  int unsigned tap_served = 0;
  logic [63:0] tap_answer = '0;

  // Drive one tck cycle and read tdo before the next rising edge
  task automatic pin_step(input logic sel, input logic capture, input logic shift, input logic update,
                          input logic tdi, input logic reset, output logic tdo);
    @(posedge tck);
    #(tck_period_ns / 4.0);
    tap_sel = sel;
    tap_capture = capture;
    tap_shift = shift;
    tap_update = update;
    tap_tdi = tdi;
    tap_reset = reset;
    @(negedge tck);
    #(tck_period_ns / 4.0);
    tdo = tap_tdo;
  endtask

  // Carry out TAP orders in one process, so that each order is one wait in the tests
  always begin : tap_server
    logic tdo;
    wait (tap_posted != tap_served);
    tap_answer = '0;
    tdo = 1'b0;
    case (tap_order.kind)
      TAP_STEP: begin
        for (int k = 0; k < int'(tap_order.count); k++) begin
          pin_step(tap_order.sel, tap_order.capture, tap_order.shift, tap_order.update, tap_order.tdi,
                   tap_order.reset, tdo);
        end
        tap_answer[0] = tdo;
      end
      TAP_SHIFT: begin
        for (int k = 0; k < int'(tap_order.count); k++) begin
          pin_step(1'b1, 1'b0, 1'b1, 1'b0, tap_order.bits[k], 1'b0, tdo);
          tap_answer[k] = tdo;
        end
      end
      default: begin

        // Select-DR, Capture-DR, Shift-DR, Exit1-DR
        pin_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
        pin_step(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
        for (int k = 0; k < int'(tap_order.count); k++) begin
          pin_step(1'b1, 1'b0, 1'b1, 1'b0, tap_order.bits[k], 1'b0, tdo);
          tap_answer[k] = tdo;
        end
        pin_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, tdo);

        // Update-DR and Run-Test/Idle, or stop at the falling edge of the update
        if (tap_order.kind == TAP_SCAN) begin
          pin_step(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, tdo);
          pin_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
        end else begin
          @(posedge tck);
          #(tck_period_ns / 4.0);
          tap_update = 1'b1;
          tap_reset = tap_order.reset;
          @(negedge tck);
        end
      end
    endcase
    tap_served = tap_posted;
  end

  // Reference of the test-data register, built from the pins as driven, checks tap_tdo in every cycle
  logic [15:0] shift_model = '0;
  logic [15:0] shift_known = '0;
  logic        start_model = 1'b0;
  logic        start_known = 1'b0;

  always @(posedge tck) begin
    if (tap_reset) begin
      shift_model <= '0;
      shift_known <= '1;
    end else if (tap_sel && tap_capture) begin
      shift_model <= {start_model, 15'd0};
      shift_known <= {start_known, 15'd0};
    end else if (tap_sel && tap_shift) begin
      shift_model <= {tap_tdi, shift_model[15:1]};
      shift_known <= {1'b1, shift_known[15:1]};
    end
  end

  always @(negedge tck) begin
    if (tap_reset || !tap_sel) begin
      start_model <= 1'b0;
      start_known <= 1'b1;
    end else if (tap_update) begin
      start_model <= shift_model[0];
      start_known <= shift_known[0];
    end
  end

  always begin : tdo_check
    @(negedge tck);
    #(tck_period_ns / 4.0);
    if (shift_known[0] && tap_tdo !== shift_model[0]) begin
      fail($sformatf("tap_tdo is %b, the shift stage should hold %b in bit 0", tap_tdo, shift_model[0]));
    end
  end

  task automatic tap_run(input tap_order_t order, output logic [63:0] answer);
    tap_order = order;
    tap_posted++;
    wait (tap_served == tap_posted);
    answer = tap_answer;
  endtask

  function automatic tap_order_t tap_pins(input int unsigned count, input logic sel, input logic capture,
                                          input logic shift, input logic update, input logic tdi,
                                          input logic reset);
    tap_order_t order;
    order = '0;
    order.kind = TAP_STEP;
    order.count = 8'(count);
    order.sel = sel;
    order.capture = capture;
    order.shift = shift;
    order.update = update;
    order.tdi = tdi;
    order.reset = reset;
    return order;
  endfunction

  task automatic tap_step(input logic sel, input logic capture, input logic shift, input logic update,
                          input logic tdi, input logic reset, output logic tdo);
    logic [63:0] answer;
    tap_run(tap_pins(1, sel, capture, shift, update, tdi, reset), answer);
    tdo = answer[0];
  endtask

  task automatic tap_idle(input int unsigned steps, input logic sel = 1'b1);
    logic [63:0] answer;
    if (steps != 0) begin
      tap_run(tap_pins(steps, sel, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0), answer);
    end
  endtask

  task automatic tap_reset_steps(input int unsigned steps, input logic sel = 1'b1);
    logic [63:0] answer;
    tap_run(tap_pins(steps, sel, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1), answer);
  endtask

  task automatic tap_shift_bits(input logic [63:0] tdi_bits, input int unsigned length,
                                output logic [63:0] tdo_bits);
    tap_order_t order;
    order = '0;
    order.kind = TAP_SHIFT;
    order.count = 8'(length);
    order.bits = tdi_bits;
    tap_run(order, tdo_bits);
  endtask

  // Select-DR, Capture-DR, Shift-DR, Exit1-DR, Update-DR, Run-Test/Idle
  task automatic tap_scan(input logic [63:0] tdi_bits, input int unsigned length, output logic [63:0] tdo_bits);
    tap_order_t order;
    order = '0;
    order.kind = TAP_SCAN;
    order.count = 8'(length);
    order.bits = tdi_bits;
    tap_run(order, tdo_bits);
  endtask

  // Capture the register and leave the start bit at the given value
  task automatic tap_read(output logic [15:0] value, input logic start);
    logic [63:0] tdo_bits;
    tap_scan({63'd0, start}, 16, tdo_bits);
    value = tdo_bits[15:0];
  endtask

  // Scan a start bit of 1 and return at the falling edge of its update
  task automatic start_update(input logic with_reset = 1'b0);
    tap_order_t  order;
    logic [63:0] answer;
    order = '0;
    order.kind = TAP_START;
    order.count = 8'd16;
    order.bits = 64'h1;
    order.reset = with_reset;
    tap_run(order, answer);
  endtask

  function automatic logic [15:0] capture_value(input logic done, input logic [11:0] flags, input logic powered,
                                                input logic start);
    return {start, powered, flags, |flags, done};
  endfunction

  task automatic expect_capture(input string what, input logic [15:0] got, input logic [15:0] want,
                                input logic [15:0] mask);
    if ((got & mask) != (want & mask)) begin
      $display("  captured %b, expected %b, compared bits %b", got, want, mask);
      fail($sformatf("%s: test-data register capture differs in bits %b", what, (got ^ want) & mask));
    end
  endtask

  // Poll until BIST done reads 1, holding the start bit
  task automatic wait_bist_done(input string what, input logic start, inout logic [15:0] value);
    int unsigned polls;
    polls = 0;
    while (value[0] !== 1'b1) begin
      tap_read(value, start);
      polls++;
      if (polls > 120) begin
        fail($sformatf("%s: BIST done never rose", what));
      end
    end
  endtask

  // Start one BIST run and follow it to its end through the test-data register
  task automatic bist_run(input string what, input logic [11:0] want_flags, input logic done_low_at_once,
                          input logic table_on_after, input logic clear_start = 1'b1);
    logic [15:0] value;
    logic        seen_low;
    int unsigned polls;
    note($sformatf("%s: BIST start", what));

    // Time the run at the ports when it powers the table up in bypass mode
    if (model_mode == MODE_BYPASS && !pwr_req && !scan_mode) begin
      bist_bypass_timed = 1'b1;
      bist_ack_seen = 1'b0;
    end
    tap_read(value, 1'b1);
    tap_idle(4);
    seen_low = 1'b0;
    polls = 0;
    forever begin
      tap_read(value, 1'b1);
      polls++;
      if (!value[0]) begin
        seen_low = 1'b1;
      end else if (seen_low) begin
        break;
      end else if (done_low_at_once) begin
        fail($sformatf("%s: BIST done was 1 at poll %0d after the start", what, polls));
      end
      if (value[15] !== 1'b1) begin
        fail($sformatf("%s: start bit reads %b while held at 1", what, value[15]));
      end
      if (polls > 120) begin
        fail($sformatf("%s: BIST done %s after %0d polls", what, seen_low ? "never rose" : "never fell", polls));
      end
    end
    flags_after_run = want_flags;
    expect_capture($sformatf("%s: BIST end", what), value, capture_value(1'b1, want_flags, 1'b0, 1'b1),
                   16'hBFFF);

    // Read once more, then leave the start bit as asked
    tap_read(value, !clear_start);
    expect_capture($sformatf("%s: BIST result held", what), value,
                   capture_value(1'b1, want_flags, table_on_after, 1'b1), 16'hFFFF);
    note($sformatf("%s: BIST done after %0d polls, flags %h", what, polls, want_flags));
    if (bist_bypass_timed) begin
      fail($sformatf("%s: pwr_req did not rise and fall around a BIST run in bypass mode", what));
    end
  endtask

  // Poll that no run starts for a while: done stays 1 and the flags stay as they are
  task automatic expect_no_run(input string what, input int unsigned polls, input logic start);
    logic [15:0] value;
    for (int unsigned k = 0; k < polls; k++) begin
      tap_read(value, start);
      expect_capture($sformatf("%s: no BIST run", what), value, capture_value(1'b1, flags_after_run, 1'b0, start),
                     16'hBFFF);
      tap_idle(20);
    end
  endtask

  task automatic wait_table_off(input string what);
    logic [15:0] value;
    wait_supply(1'b0, what);
    tap_read(value, 1'b0);
    expect_capture($sformatf("%s: table off", what), value, capture_value(1'b1, flags_after_run, 1'b0, 1'b0),
                   16'hFFFF);
  endtask

  // Windows in which the bench cannot know where a BIST start or a supply fault falls in the stream

  task automatic open_window(input window_t kind);
    window = kind;
    cut_passed = 1'b0;
  endtask

  task automatic close_window();
    window = WINDOW_NONE;
    model_list_valid = 1'b0;
  endtask

  // Full-rate check on the bypass path
  task automatic expect_full_rate(input string what);
    int unsigned in_start;
    int unsigned out_start;
    int unsigned window_cycles;
    gap_pct = 0;
    ready_mode = READY_ALWAYS;
    feed(0);
    cycles(60);
    in_start = ingress_beats;
    out_start = egress_beats;
    window_cycles = 600;
    cycles(window_cycles);
    $display("FIGURE %s_beats_per_cycle %0.3f", what, real'(egress_beats - out_start) / real'(window_cycles));
    if (ingress_beats - in_start != window_cycles || egress_beats - out_start != window_cycles) begin
      fail($sformatf("%s: %0d beats in and %0d out in %0d cycles, expected one per cycle", what,
                     ingress_beats - in_start, egress_beats - out_start, window_cycles));
    end
    stop_feeder();
    wait_drain(what);
    note($sformatf("%s: one beat per cycle over %0d cycles", what, window_cycles));
  endtask

  // Tests

  task automatic test_workload();
    int unsigned start_values;
    int unsigned start_cycle;
    real         start_ns;
    real         rate;
    send_load(CASE_WORKLOAD);
    wait_drain("workload load");

    // Uniform keys, half of them in the list, every row valid and no back-pressure
    member_pct = 50;
    decoy_pct = 0;
    partial_pct = 0;
    last_pct = 10;
    gap_pct = 0;
    ready_mode = READY_ALWAYS;
    feed(0);
    while (egress_data_beats == 0) begin
      @(posedge core_clk);
    end
    cycles(500);
    note("measuring over 4000 cycles");
    start_values = egress_values;
    start_cycle = cycle_count;
    start_ns = $realtime;
    cycles(4000);
    rate = real'(egress_values - start_values) / real'(cycle_count - start_cycle);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE values_per_cycle %0.3f", rate);
    stop_feeder();
    wait_drain("workload");
    if (rate < 2.5) begin
      fail($sformatf("sustained rate %0.3f values per cycle is below 2.5", rate));
    end
  endtask

  task automatic traffic(input int unsigned beats, input string what);
    feed(beats);
    wait_feeder_done();
    wait_drain(what);
  endtask

  task automatic test_filter();
    gap_pct = 20;
    ready_mode = READY_RANDOM;
    ready_pct = 80;
    partial_pct = 30;
    traffic(60, "bypass after reset");

    // Lists in both modes, with dropped rows that carry list values
    for (int k = 0; k < 5; k++) begin
      int number;
      number = k == 0 ? CASE_BASIC_IN : k == 1 ? CASE_BASIC_NOT_IN : k == 2 ? CASE_REPEATS :
               k == 3 ? CASE_C0_COLLIDE : CASE_C0_ZERO;
      send_load(number);
      send_all_constants(2);
      traffic(150, "list traffic");
    end

    // Lists whose last constant repeats c0, on the last row of the last beat or followed by dropped rows
    // and a beat of dropped rows: each load still ends with its status beat
    send_load(CASE_C0_LAST);
    send_all_constants(1);
    traffic(40, "list ending on a repeat of c0");
    send_load(CASE_C0_LAST_DROPPED);
    send_all_constants(1);
    traffic(40, "list ending on a repeat of c0 and dropped rows");

    // Empty lists
    send_load(CASE_EMPTY_IN);
    traffic(40, "empty list, mode in");
    send_load(CASE_EMPTY_NOT_IN);
    traffic(40, "empty list, mode not_in");

    // Unknown opcodes change nothing
    send_load(CASE_RANDOM_D);
    traffic(30, "before unknown opcodes");
    note("unknown opcodes");
    send_config(64'h0000_0000_0000_0100, 2);
    send_config(64'h0000_0000_0000_0003, 0);
    send_config(64'hFFFF_FFFF_FFFF_FF81, 3);
    send_config(64'h0000_0000_0000_01FF, 1);
    send_config(64'h0000_0000_0000_0082, 1);
    send_config(64'h0000_0000_0000_0011, 0);
    send_config(64'h0000_0000_0000_0142, 2);
    send_config(64'h0000_0000_0000_00FD, 0);
    traffic(60, "after unknown opcodes");

    send_bypass();
    traffic(40, "after bypass packet");

    // Random loads, every constant checked
    send_load(CASE_RANDOM_A);
    send_all_constants(1);
    traffic(200, "random list A");
    send_load(CASE_RANDOM_B);
    send_all_constants(1);
    traffic(200, "random list B");
    send_load(CASE_RANDOM_C);
    send_load(CASE_RANDOM_D);
    send_all_constants(1);
    traffic(100, "loads back to back");
  endtask

  task automatic test_reload();
    gap_pct = 10;
    ready_mode = READY_RANDOM;
    ready_pct = 85;
    partial_pct = 20;

    // Seeds of zero fail at the third stored value
    send_load(CASE_FAIL_SEED_ZERO);
    traffic(80, "after failed load, seeds zero");
    send_bypass();
    traffic(30, "bypass after failed load");

    // Failing seeds, then a reseed of the same list
    send_load(CASE_FAIL_RANDOM);
    traffic(80, "after failed load, random seeds");
    send_load(CASE_RESEED);
    send_all_constants(1);
    traffic(120, "after reseed");

    // Constant 1,024 fails the load
    send_load(CASE_OVERFLOW);
    traffic(60, "after constant 1024");
    send_load(CASE_RANDOM_C);
    send_all_constants(1);
    traffic(100, "after a good load");
  endtask

  // Empty and partial beats at full rate, then again with the egress stalled until they fill the table
  task automatic empty_rows(input int number, input string what);
    note($sformatf("empty_rows: 70 beats with no valid row, then partial beats, %s", what));
    send_keys(number);
    wait_drain($sformatf("empty_rows, %s", what));
    note($sformatf("empty_rows with the egress stalled, %s", what));
    ready_mode = READY_NEVER;
    send_keys(number);
    cycles(300);
    ready_mode = READY_ALWAYS;
    wait_drain($sformatf("empty_rows after a stall, %s", what));
  endtask

  task automatic test_stress();
    member_pct = 40;
    partial_pct = 15;
    send_load(CASE_STRESS);
    wait_drain("stress load");

    // Shared banks at full rate
    gap_pct = 0;
    ready_mode = READY_ALWAYS;
    send_keys(KEYS_SHARED_BANKS);
    wait_drain("shared banks at full rate");

    // Protocol cases at full rate, mode in
    note("bank_back_to_back: two lanes on one bank in consecutive beats, one key in the list");
    send_keys(KEYS_BACK_TO_BACK);
    wait_drain("bank_back_to_back");
    note("replay_full: every row of 96 beats on one bank in both sub-tables");
    send_keys(KEYS_REPLAY_FULL);
    wait_drain("replay_full");
    note("single_high_row: beats with only row 3 valid behind full beats");
    send_keys(KEYS_SINGLE_HIGH_ROW);
    wait_drain("single_high_row");
    note("subtable_skew: keys held in sub-table 1 behind a crowded sub-table 1 bank, mode in");
    send_keys(KEYS_SKEW_IN);
    wait_drain("subtable_skew, mode in");
    empty_rows(KEYS_EMPTY_ROWS_IN, "mode in");
    note("the first constant in each row, mode in");
    send_keys(KEYS_C0_ROWS_IN);
    wait_drain("first constant, mode in");

    // Protocol cases on a list in mode not_in
    send_load(CASE_RANDOM_B);
    wait_drain("not_in list");
    note("subtable_skew: keys held in sub-table 1 behind a crowded sub-table 1 bank, mode not_in");
    send_keys(KEYS_SKEW_NOT_IN);
    wait_drain("subtable_skew, mode not_in");
    empty_rows(KEYS_EMPTY_ROWS_NOT_IN, "mode not_in");
    note("the first constant in each row, mode not_in");
    send_keys(KEYS_C0_ROWS_NOT_IN);
    wait_drain("first constant, mode not_in");
    send_load(CASE_STRESS);
    wait_drain("stress list after not_in");

    // Egress ready toggling every cycle
    note("m_axis_tready toggles every cycle");
    ready_mode = READY_TOGGLE;
    send_keys(KEYS_SHARED_BANKS);
    traffic(400, "toggling ready");
    send_load(CASE_RANDOM_A);
    traffic(100, "toggling ready after a load");
    send_load(CASE_STRESS);
    wait_drain("stress list again");
    send_keys(KEYS_SHARED_BANKS);
    wait_drain("shared banks with toggling ready");

    // Random gaps and random ready
    note("random ingress gaps and random back-pressure");
    gap_pct = 35;
    ready_mode = READY_RANDOM;
    ready_pct = 50;
    traffic(500, "random gaps and ready");

    // Long stall, then release
    note("egress stalled for 300 cycles");
    gap_pct = 0;
    ready_mode = READY_NEVER;
    feed(200);
    cycles(300);
    ready_mode = READY_ALWAYS;
    wait_feeder_done();
    send_keys(KEYS_SHARED_BANKS);
    wait_drain("after a long stall");
  endtask

  task automatic test_power();
    int unsigned counts [3];
    counts = '{37, 100, 165};
    gap_pct = 15;
    ready_mode = READY_RANDOM;
    ready_pct = 80;
    partial_pct = 10;
    set_supply_delays(5, 300, 5, 300);

    // Power down and up mid-stream after beat counts that are not multiples of 64
    for (int k = 0; k < 3; k++) begin
      send_load(k == 1 ? CASE_RANDOM_D : CASE_RANDOM_C);
      feed(counts[k]);
      wait_feeder_done();
      send_bypass();
      feed(counts[k] / 2 + 3);
      wait_feeder_done();
    end
    send_load(CASE_RANDOM_A);
    traffic(90, "power cycles mid-stream");
    note("power cycles mid-stream done");

    // Load right behind a bypass packet while pwr_ack is still high
    set_supply_delays(5, 50, 600, 900);
    send_load(CASE_RANDOM_D);
    traffic(20, "before bypass and load");
    wait_supply(1'b1, "table on");
    send_bypass();
    send_load(CASE_RANDOM_C);
    traffic(50, "load behind bypass");
    set_supply_delays(5, 300, 5, 300);

    // Supply fault in mid-traffic
    send_load(CASE_RANDOM_A);
    wait_drain("before supply fault");
    feed(0);
    cycles(100);
    open_window(WINDOW_FAULT);
    cycles($urandom_range(300, 100));
    drop_supply();
    wait_fault_status();
    cycles(100);
    close_window();
    stop_feeder();
    wait_drain("after supply fault");
    traffic(50, "unfiltered after supply fault");
    send_load(CASE_RANDOM_A);
    send_all_constants(1);
    traffic(80, "reload after supply fault");

    // Supply fault while a load runs, which then ends with the fault status
    gap_pct = 0;
    send_load(CASE_WORKLOAD, 1'b1);
    wait_supply(1'b1, "load powering up");
    cycles(100);
    if (load_expected.size() == 0) begin
      fail("the load packet was taken before the supply fault could hit it");
    end
    drop_supply();
    wait_fault_status();
    wait_drain("after supply fault during a load");
    traffic(40, "unfiltered after fault during a load");
    gap_pct = 15;
    send_load(CASE_RANDOM_B);
    traffic(80, "reload after fault during a load");

    // core_rst_n alone while the table is on
    set_supply_delays(5, 100, 500, 800);
    send_load(CASE_RANDOM_C);
    wait_drain("before core reset");
    feed(0);
    cycles(50);
    core_reset(8);
    cycles(20);
    stop_feeder();
    send_load(CASE_RANDOM_D);
    traffic(60, "after core reset with the table on");
  endtask

  task automatic test_reset();
    logic [63:0] tdo_bits;
    logic [63:0] tdi_bits;
    logic [15:0] value;
    logic [15:0] table_on;
    logic        tdo;
    gap_pct = 10;
    ready_mode = READY_RANDOM;
    ready_pct = 85;
    partial_pct = 10;
    table_on = capture_value(1'b1, FLAGS_ALL, 1'b1, 1'b0);

    // core_rst_n alone in mid-traffic, with a DR scan paused across it
    send_load(CASE_RANDOM_C);
    wait_drain("before core reset");
    feed(0);
    cycles($urandom_range(200, 50));
    tdi_bits = {$urandom, $urandom};
    tdi_bits[16] = 1'b0;
    tap_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
    tap_shift_bits(tdi_bits, 8, tdo_bits);
    expect_capture("first half before core reset", {8'd0, tdo_bits[7:0]}, table_on, 16'h00FF);
    tap_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
    core_reset(8);
    cycles(30);
    tap_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
    tap_shift_bits(tdi_bits >> 8, 24, tdo_bits);
    expect_capture("second half after core reset", {tdo_bits[7:0], 8'd0}, table_on, 16'hFF00);
    if (tdo_bits[23:8] != tdi_bits[15:0]) begin
      fail($sformatf("shift stage changed by core_rst_n: %h shifted out, %h shifted in", tdo_bits[23:8],
                     tdi_bits[15:0]));
    end
    tap_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, tdo);
    tap_idle(1);
    tap_read(value, 1'b0);
    expect_capture("after core reset", value, capture_value(1'b1, FLAGS_ALL, 1'b0, 1'b0), 16'hBFFF);
    stop_feeder();
    wait_drain("after core reset");

    // tap_reset alone in mid-traffic, capture on the first edge after it
    send_load(CASE_RANDOM_D);
    feed(0);
    cycles(100);
    tap_reset_steps(2);
    tap_step(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
    tap_shift_bits('0, 16, tdo_bits);
    tap_idle(1);
    expect_capture("capture right after tap_reset", tdo_bits[15:0], table_on, 16'hFFFF);
    stop_feeder();
    wait_drain("after tap reset");

    // tap_reset clears the shift stage
    tap_scan(64'hFFFE, 16, tdo_bits);
    tap_reset_steps(2);
    tap_shift_bits('0, 16, tdo_bits);
    if (tdo_bits[15:0] != 16'd0) begin
      fail($sformatf("shift stage holds %h after tap_reset", tdo_bits[15:0]));
    end
    tap_idle(2);

    // Both resets together at their minimum length in mid-traffic
    feed(0);
    cycles(80);
    fork
      core_reset(8);
      tap_reset_steps(2);
    join
    tap_step(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
    tap_shift_bits('0, 16, tdo_bits);
    tap_idle(1);

    // Done is still low from the reset, and bits 13:1 read 1 whichever it reads
    expect_capture("capture after both resets", tdo_bits[15:0], capture_value(1'b1, FLAGS_ALL, 1'b0, 1'b0),
                   16'hBFFE);
    tap_idle(RESET_DONE_TCK);
    tap_read(value, 1'b0);
    expect_capture("done after both resets", value, capture_value(1'b1, FLAGS_ALL, 1'b0, 1'b0), 16'hBFFF);
    cycles(100);
    stop_feeder();
    wait_drain("after both resets");
    send_load(CASE_RANDOM_D);
    traffic(60, "load after both resets");

    // core_rst_n in each core cycle of the start crossing
    feed(0);
    for (int k = 0; k <= 6; k++) begin
      start_update();
      fork
        begin
          repeat (k) @(posedge core_clk);
          #(period_ns * 0.1);
          note($sformatf("core_rst_n %0d cycles after the start bit rose", k));
          core_reset_at_phase(8, 0.1);
        end
        tap_idle(1);
      join
      tap_idle(RESET_DONE_TCK);
      expect_no_run($sformatf("core reset %0d cycles into the start crossing", k), 2, 1'b1);
      tap_read(value, 1'b0);
    end
    stop_feeder();
    wait_drain("after resets in the crossing");

    // tap_reset in each tck cycle of the start crossing: with the update itself nothing starts
    for (int j = 0; j <= 2; j++) begin
      start_update(j == 0);
      if (j == 0) begin
        tap_reset_steps(1);
      end else begin
        tap_idle(j - 1);
        tap_reset_steps(2);
      end
      note($sformatf("tap_reset %0d tck cycles after the update", j));
      tap_idle(4);
      tap_read(value, 1'b0);
      if (j == 0) begin
        expect_capture("tap_reset with the update", value, capture_value(1'b1, flags_after_run, 1'b0, 1'b0),
                       16'hBFFF);
        expect_no_run("tap_reset with the update", 2, 1'b0);
      end else begin
        if (value[0] !== 1'b0) begin
          fail($sformatf("tap_reset %0d cycles after the update: no BIST run started", j));
        end
        wait_bist_done("run across tap_reset", 1'b0, value);
        flags_after_run = '0;
        tap_read(value, 1'b0);
        expect_capture("BIST result after tap_reset", value, capture_value(1'b1, '0, 1'b0, 1'b0), 16'hBFFF);
      end
    end

    // scan_mode forces pwr_req with the table off, then core_rst_n ends the test mode
    send_bypass();
    traffic(20, "bypass before scan_mode");
    wait_supply(1'b0, "table off before scan_mode");
    ready_mode = READY_NEVER;
    @(posedge core_clk);
    #(period_ns * 0.35);
    scan_mode = 1'b1;
    note("scan_mode at 1");
    cycles(8);
    if (!pwr_req) begin
      fail("pwr_req is 0 with scan_mode at 1");
    end
    cycles(200);
    fork
      core_reset(12);
      begin
        cycles(4);
        scan_mode = 1'b0;
      end
    join
    ready_mode = READY_RANDOM;

    // Ordinary operation afterwards
    send_load(CASE_RANDOM_A);
    send_all_constants(1);
    traffic(100, "after the reset tests");
  endtask

  task automatic test_tap();
    logic [63:0] tdi_bits;
    logic [63:0] tdo_bits;
    logic [63:0] pattern;
    logic [15:0] value;
    logic        tdo;

    // Every captured and shifted bit, once done has risen after the reset
    tap_idle(RESET_DONE_TCK);
    for (int k = 0; k < 3; k++) begin
      tdi_bits = {$urandom, $urandom};
      tdi_bits[32] = 1'b0;
      tap_scan(tdi_bits, 48, tdo_bits);
      expect_capture("capture after reset", tdo_bits[15:0], capture_value(1'b1, FLAGS_ALL, 1'b0, 1'b0), 16'hFFFF);
      if (tdo_bits[47:16] != tdi_bits[31:0]) begin
        fail($sformatf("shifted out %h, shifted in %h", tdo_bits[47:16], tdi_bits[31:0]));
      end
    end

    // Scan through Pause-DR
    tap_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
    tap_shift_bits('0, 5, tdo_bits);
    pattern = tdo_bits;
    tap_idle(4);
    tap_shift_bits('0, 11, tdo_bits);
    expect_capture("scan through Pause-DR", {tdo_bits[10:0], pattern[4:0]},
                   capture_value(1'b1, FLAGS_ALL, 1'b0, 1'b0), 16'hFFFF);
    tap_idle(1);
    tap_step(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, tdo);
    tap_idle(1);

    // Capture and shift ignored while tap_sel is 0
    tdi_bits = {$urandom, $urandom};
    tdi_bits[0] = 1'b0;
    tap_scan(tdi_bits, 16, tdo_bits);
    tap_step(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
    for (int k = 0; k < 5; k++) begin
      tap_step(1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, tdo);
    end
    tap_shift_bits('0, 16, tdo_bits);
    if (tdo_bits[15:0] != tdi_bits[15:0]) begin
      fail($sformatf("shift stage changed while tap_sel was 0: %h, expected %h", tdo_bits[15:0], tdi_bits[15:0]));
    end
    tap_idle(1);

    // Powered bit with a list loaded
    send_load(CASE_RANDOM_C);
    traffic(40, "before the TAP start");
    tap_read(value, 1'b0);
    expect_capture("table on after a load", value, capture_value(1'b1, FLAGS_ALL, 1'b1, 1'b0), 16'hFFFF);

    // Start during traffic, then hold the bit at 1
    feed(0);
    open_window(WINDOW_BIST);
    bist_run("start from the TAP", '0, 1'b0, 1'b1, 1'b0);
    close_window();
    stop_feeder();
    wait_drain("after the TAP start");

    // A held start bit starts nothing more, with a list loaded to show any run
    send_load(CASE_RANDOM_D);
    wait_drain("reload after BIST");
    feed(0);
    expect_no_run("start held at 1", 4, 1'b1);

    // tap_sel falls and rises with the start bit at 1
    tap_idle(2, 1'b0);
    tap_idle(6, 1'b1);
    tap_read(value, 1'b0);
    expect_capture("start bit after tap_sel fell and rose", value, capture_value(1'b1, '0, 1'b1, 1'b0), 16'hFFFF);
    expect_no_run("after tap_sel fell and rose", 4, 1'b0);

    // Selecting the register alone starts nothing
    tap_scan(64'hFFFE, 16, tdo_bits);
    tap_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, tdo);
    for (int k = 0; k < 4; k++) begin
      tap_step(1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, tdo);
    end
    tap_idle(2, 1'b0);
    tap_idle(6, 1'b1);
    expect_no_run("register selected again", 3, 1'b0);
    stop_feeder();
    wait_drain("after held starts");

    // The powered bit falls after a bypass packet
    send_bypass();
    traffic(20, "bypass before table off");
    wait_table_off("bypass packet");
  endtask

  task automatic test_bist();
    logic [15:0] value;
    int unsigned status_before;
    int unsigned beats_before;

    // Table off: done stays 0 while the supply takes microseconds to come up
    set_supply_delays(3000, 4000, 20, 200);
    traffic(40, "bypass before BIST");
    bist_run("table off", '0, 1'b1, 1'b0);
    wait_table_off("BIST in bypass mode");
    traffic(40, "bypass after BIST");
    set_supply_delays(5, 200, 5, 200);

    // Table on and idle, list invalid afterwards
    send_load(CASE_RANDOM_C);
    wait_drain("before BIST with the table on");
    bist_run("table on", '0, 1'b1, 1'b1);
    close_window();
    traffic(60, "unfiltered after BIST");

    // During traffic
    gap_pct = 20;
    ready_mode = READY_RANDOM;
    ready_pct = 75;
    partial_pct = 10;
    send_load(CASE_RANDOM_B);
    wait_drain("before BIST during traffic");
    feed(0);
    cycles(200);
    longest_stall = 0;
    longest_quiet = 0;
    open_window(WINDOW_BIST);
    bist_run("during traffic", '0, 1'b0, 1'b1);
    cycles(100);
    close_window();

    // A run takes 2,565 cycles, and the ingress also waits while the table path drains ahead of it
    $display("FIGURE bist_stall_cycles %0d", longest_stall);
    if (longest_stall < 2400 || longest_stall > 3000) begin
      fail($sformatf("the ingress waited %0d cycles for a BIST run of 2565", longest_stall));
    end

    // Take the run alone, from the last beat out before it to the first beat in after it: its start and
    // end add a few cycles, and one more operation per word would add 256.
    $display("FIGURE bist_run_cycles %0d", longest_quiet);
    if (longest_quiet < 2400 || longest_quiet > 2730) begin
      fail($sformatf("no beat moved for %0d cycles around a BIST run of 2565", longest_quiet));
    end
    stop_feeder();
    wait_drain("after BIST during traffic");
    traffic(60, "unfiltered after BIST during traffic");

    // A load that arrives during a run waits for it
    note("load sent during a BIST run");
    tap_read(value, 1'b1);
    tap_idle(4);
    tap_read(value, 1'b1);
    if (value[0] !== 1'b0) begin
      fail("BIST for the waiting load did not start");
    end
    close_window();
    send_load(CASE_RANDOM_A);
    feed(80);
    wait_bist_done("BIST ahead of a load", 1'b1, value);
    tap_read(value, 1'b0);
    expect_capture("BIST ahead of a load", value, capture_value(1'b1, '0, 1'b1, 1'b1), 16'hFFFF);
    wait_feeder_done();
    wait_drain("load after BIST");

    // A start while a load runs is carried out after the load
    note("BIST start while a load runs");
    status_before = status_beats;
    beats_before = ingress_beats;
    send_load(CASE_WORKLOAD);
    while (ingress_beats < beats_before + 2) begin
      @(posedge core_clk);
    end
    tap_read(value, 1'b1);
    tap_idle(4);
    tap_read(value, 1'b1);
    if (status_beats != status_before) begin
      fail("the load ended before the BIST start reached the block");
    end
    if (value[0] !== 1'b0) begin
      fail("BIST done did not fall for a start taken during a load");
    end
    wait_bist_done("BIST behind a load", 1'b1, value);
    if (status_beats == status_before) begin
      fail("the BIST run ended before the status beat of the load that it waited for");
    end
    tap_read(value, 1'b0);
    flags_after_run = '0;
    expect_capture("BIST behind a load", value, capture_value(1'b1, '0, 1'b1, 1'b1), 16'hFFFF);
    wait_drain("load ahead of BIST");
    close_window();
    traffic(60, "unfiltered after a BIST behind a load");
    send_load(CASE_RANDOM_A);
    wait_drain("reload after a BIST behind a load");

    // After core_rst_n alone, with the supply slow to fall
    set_supply_delays(5, 200, 400, 700);
    feed(0);
    cycles(60);
    core_reset(8);
    cycles(40);
    stop_feeder();
    wait_drain("after core reset");
    bist_run("after core reset", '0, 1'b0, 1'b0);
    wait_table_off("BIST after core reset");

    // Supply fault during a run sets done and every flag
    set_supply_delays(5, 50, 5, 50);
    send_load(CASE_RANDOM_D);
    wait_drain("before a supply fault in BIST");
    note("supply fault during BIST");
    tap_read(value, 1'b1);
    tap_idle(4);
    tap_read(value, 1'b1);
    if (value[0] !== 1'b0) begin
      fail("BIST before the supply fault did not start");
    end
    close_window();
    drop_supply();
    wait_fault_status();
    tap_idle(10);
    tap_read(value, 1'b0);
    flags_after_run = FLAGS_ALL;
    expect_capture("supply fault during BIST", value, capture_value(1'b1, FLAGS_ALL, 1'b0, 1'b1), 16'hFFFF);
    traffic(40, "unfiltered after a fault in BIST");
    send_load(CASE_RANDOM_C);
    traffic(60, "reload after a fault in BIST");

    // Core reset after a passing run
    bist_run("before a core reset", '0, 1'b1, 1'b1);
    close_window();
    reset_after_passing_run();
    start_after_reset();
    second_start_during_run();
  endtask

  // Raise the start bit again during a run: one more run follows, and done stays 0 until it has ended
  task automatic second_start_during_run();
    logic [15:0] value;
    int unsigned first_cycle;
    int unsigned polls;
    send_load(CASE_RANDOM_C);
    wait_drain("list before a second start during a run");
    note("BIST start, and a second start during its run");
    start_update();
    first_cycle = cycle_count;
    tap_idle(4);
    tap_read(value, 1'b0);
    if (value[0] !== 1'b0) begin
      fail("BIST done did not fall for the first start");
    end
    tap_read(value, 1'b1);
    note($sformatf("second start %0d cycles after the first", cycle_count - first_cycle));
    if (cycle_count - first_cycle > BIST_RUN_CYCLES) begin
      fail("testbench: the second start came after the first run could have ended");
    end
    polls = 0;
    while (value[0] !== 1'b1) begin
      tap_read(value, 1'b1);
      polls++;
      if (polls > 300) begin
        fail("BIST done never rose after two starts");
      end
    end
    if (cycle_count - first_cycle < 2 * BIST_RUN_CYCLES) begin
      fail($sformatf("BIST done read 1 %0d cycles after the first of two starts, before the second run could end",
                     cycle_count - first_cycle));
    end
    flags_after_run = '0;
    expect_capture("BIST after two starts", value, capture_value(1'b1, '0, 1'b1, 1'b1), 16'hBFFF);
    note($sformatf("BIST done read 1 %0d cycles after the first of two starts, flags 0", cycle_count - first_cycle));
    tap_read(value, 1'b0);
    close_window();
    traffic(40, "unfiltered after two runs");
  endtask

  // Start a run right after core_rst_n, before done has risen from the reset: done must stay 0 until the
  // run has ended, which is at least a run's length after the start
  task automatic start_after_reset();
    logic [15:0] value;
    logic        tdo;
    int unsigned fire_cycle;
    int unsigned polls;
    wait_table_off("before a start right after core_rst_n");
    set_supply_delays(300, 400, 5, 50);
    arm_start();
    core_reset(8);
    tap_step(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, tdo);
    fire_cycle = cycle_count;
    note("BIST start right after core_rst_n");
    tap_idle(1);
    value = '0;
    polls = 0;
    while (value[0] !== 1'b1) begin
      tap_read(value, 1'b1);
      polls++;
      if (polls > 150) begin
        fail("BIST done never rose after a start right after core_rst_n");
      end
    end
    if (cycle_count - fire_cycle < BIST_RUN_CYCLES) begin
      fail($sformatf("BIST done read 1 %0d cycles after a start taken right after core_rst_n, before its run could end",
                     cycle_count - fire_cycle));
    end
    flags_after_run = '0;
    expect_capture("BIST start right after core_rst_n", value, capture_value(1'b1, '0, 1'b0, 1'b1), 16'hBFFF);
    note($sformatf("BIST done read 1 %0d cycles after the start, flags 0", cycle_count - fire_cycle));
    tap_read(value, 1'b0);
    wait_table_off("BIST after a start right after core_rst_n");
    set_supply_delays(5, 50, 5, 50);
  endtask

  // Capture back to back across core_rst_n, where done must fall and then rise with every flag set
  task automatic reset_after_passing_run();
    logic [60:0] done_reads;
    logic [15:0] value;
    logic        tdo;
    int          first_low;
    int          first_high;
    note("core reset after a passing run, captures back to back");
    fork
      begin
        for (int k = 0; k <= 60; k++) begin
          tap_step(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
          done_reads[k] = tdo;
        end
      end
      begin
        cycles(100);
        core_reset(8);
      end
    join
    tap_idle(1);

    // Read done as captured in each tck cycle. The first read shows the stage before any capture.
    first_low = -1;
    first_high = -1;
    for (int k = 1; k <= 60; k++) begin
      if (first_low < 0 && !done_reads[k]) begin
        first_low = k;
      end else if (first_low >= 0 && first_high < 0 && done_reads[k]) begin
        first_high = k;
      end else if (first_high >= 0 && !done_reads[k]) begin
        fail($sformatf("BIST done fell again in capture %0d after core_rst_n", k));
      end
    end
    if (first_low < 0) begin
      fail("BIST done read 1 in all 60 captures across core_rst_n, it must fall while the fail flags are set");
    end
    if (first_high < 0) begin
      fail("BIST done did not rise again after core_rst_n");
    end
    note($sformatf("BIST done read 0 in captures %0d to %0d across core_rst_n", first_low, first_high - 1));
    tap_read(value, 1'b0);
    expect_capture("BIST result after core_rst_n", value, capture_value(1'b1, FLAGS_ALL, 1'b0, 1'b0), 16'hBFFF);
  endtask

  task automatic test_bist_fault();
    logic [11:0] want;
    want = '0;
    if (fault_fakeram) begin
      want |= FLAGS_BANKS;
    end
    if (fault_regfile) begin
      want |= FLAGS_REORDER;
    end
    gap_pct = 10;
    feed(0);
    bist_run(fault_fakeram ? "stuck bits in the set banks" : "stuck bits in the reorder buffers", want, 1'b1, 1'b0);
    stop_feeder();
    wait_drain("bypass traffic during BIST");
    wait_table_off("BIST with stuck bits");
  endtask

  task automatic test_bypass();
    partial_pct = 0;
    expect_full_rate("bypass");
    partial_pct = 40;
    traffic(200, "bypass with dropped rows");
    partial_pct = 0;
    send_bypass();
    wait_drain("bypass packet");
    expect_full_rate("bypass_packet");
    send_load(CASE_FAIL_SEED_ZERO);
    wait_drain("failed load");
    expect_full_rate("unfiltered");
    send_load(CASE_EMPTY_IN);
    wait_drain("empty list");
    expect_full_rate("empty_list");
  endtask

  // BIST starts in the stream

  task automatic wait_ingress(input int unsigned count, input string what);
    int unsigned start;
    start = cycle_count;
    while (ingress_beats < count) begin
      @(posedge core_clk);
      if (cycle_count - start > 100000) begin
        fail($sformatf("%s: ingress beat %0d never transferred", what, count));
      end
    end
  endtask

  // Raise the start bit, which the block takes on the third core_clk edge after the update
  task automatic place_start(input string what);
    start_update();
    start_cycle = cycle_count;
    start_timed = 1'b1;
    start_data_beats = 0;
    start_pending = 1'b1;
    note($sformatf("%s: BIST start", what));
    cycles(5);
  endtask

  // Shift a start bit of 1 and wait in Pause-DR, so that the update can follow an event within a tck cycle
  task automatic arm_start();
    logic [63:0] tdo_bits;
    logic        tdo;
    tap_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, tdo);
    tap_shift_bits(64'h1, 16, tdo_bits);
    tap_idle(2);
  endtask

  task automatic fire_start(input string what);
    logic tdo;
    tap_step(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, tdo);
    start_cycle = cycle_count;
    start_timed = 1'b1;
    start_data_beats = 0;
    start_pending = 1'b1;
    note($sformatf("%s: BIST start", what));
    tap_idle(1);
  endtask

  // Follow the run to its end, then clear the start bit
  task automatic finish_start(input string what);
    logic [15:0] value;
    value = '0;
    wait_bist_done(what, 1'b1, value);
    flags_after_run = '0;
    expect_capture($sformatf("%s: BIST end", what), value, capture_value(1'b1, '0, 1'b0, 1'b1), 16'hBFFF);
    tap_read(value, 1'b0);
    note($sformatf("%s: BIST done", what));
  endtask

  task automatic end_start(input string what);
    wait_drain(what);
    if (start_pending) begin
      fail($sformatf("%s: no data beat followed the BIST start", what));
    end
    start_timed = 1'b0;
  endtask

  // Start while a load streams in, data beats of the list behind the load
  task automatic start_during_load();
    int unsigned beats_before;
    int unsigned status_before;
    beats_before = ingress_beats;
    status_before = status_beats;
    send_load(CASE_RANDOM_A);
    wait_ingress(beats_before + 30, "load before the start");
    place_start("load of 300 constants");
    if (status_beats != status_before) begin
      fail("testbench: the load ended before the BIST start was taken");
    end
    send_all_constants(2);
    finish_start("start during a load");
    end_start("data beats behind a load and a start");
  endtask

  // Start while a bypass or unknown packet waits for earlier rows, data beats behind the packet
  task automatic start_behind_packet(input logic [63:0] header, input string what);
    int unsigned beats_before;
    send_load(CASE_RANDOM_C);
    wait_drain($sformatf("list before %s", what));
    ready_mode = READY_NEVER;
    beats_before = ingress_beats;
    feed(4);
    wait_feeder_done();
    send_config(header, 1);
    wait_ingress(beats_before + 5, what);
    cycles(20);
    if (!m_axis_tvalid) begin
      fail($sformatf("testbench: no earlier row waits at the egress ahead of the %s", what));
    end
    place_start(what);
    send_all_constants(1);
    cycles(50);
    ready_mode = READY_ALWAYS;
    finish_start(what);
    end_start($sformatf("data beats behind a %s and a start", what));
  endtask

  // Start with two data beats held in the ingress behind a stalled egress
  task automatic start_with_held_beats(input int number, input string what);
    int unsigned closed;
    send_load(number);
    wait_drain($sformatf("%s before the start", what));
    ready_mode = READY_NEVER;
    feed(0);
    closed = 0;
    while (closed < 50) begin
      @(negedge core_clk);
      closed = s_axis_tready ? 0 : closed + 1;
    end
    stop_feeder();
    place_start(what);
    cycles(45);
    ready_mode = READY_ALWAYS;
    finish_start(what);
    end_start($sformatf("%s, held beats", what));
    if (list_values.size() != 0) begin
      send_all_constants(1);
    end else begin
      feed(20);
      wait_feeder_done();
    end
    wait_drain($sformatf("%s after the run", what));
  endtask

  // Start while a load waits at the ingress behind another load
  task automatic start_behind_queued_load();
    int unsigned beats_before;
    int unsigned status_before;
    beats_before = ingress_beats;
    status_before = status_beats;
    arm_start();
    send_load(CASE_WORKLOAD);
    send_load(CASE_C0_COLLIDE);
    wait_ingress(beats_before + queue_beats_of(CASE_WORKLOAD) + 1, "header of the second load");
    fire_start("second load queued");
    if (status_beats != status_before) begin
      fail("testbench: the first load ended before the BIST start was taken");
    end
    send_all_constants(1);
    finish_start("start behind a queued load");
    end_start("data beats behind two loads and a start");
    if (status_beats != status_before + 2) begin
      fail($sformatf("%0d status beats for two loads", status_beats - status_before));
    end
  endtask

  // Start while a load waits for power, then a power fault 0 to 2 cycles into the power-up
  task automatic start_across_power_fault(input int unsigned after);
    int unsigned beats_before;
    send_bypass();
    wait_drain("bypass before the power fault");
    wait_supply(1'b0, "table off before the power fault");
    set_supply_delays(2500, 2500, 5, 60);
    beats_before = ingress_beats;
    send_load(CASE_RANDOM_C);
    wait_ingress(beats_before + 1, "load header before the power fault");
    place_start("load waiting for power");
    wait_supply(1'b1, "power-up before the fault");
    repeat (after) @(posedge core_clk);
    #(period_ns * 0.3);
    note($sformatf("pwr_ack dropped %0d cycles after the block first sampled it at 1", after));
    fault_armed = 1'b1;
    drop_request = 1'b1;
    set_supply_delays(5, 60, 5, 60);
    cycles(2);
    drop_request = 1'b0;
    wait_fault_status();
    send_all_constants(1);
    finish_start("start across a power fault");
    end_start("data beats behind a faulted power-up, a load and a start");
  endtask

  function automatic int unsigned queue_beats_of(input int number);
    return case_words[32'(case_words[1 + number])][31:0];
  endfunction

  task automatic test_bist_stream();
    string part;
    if (!$value$plusargs("part=%s", part)) begin
      part = "all";
    end
    gap_pct = 0;
    ready_mode = READY_ALWAYS;
    partial_pct = 0;
    member_pct = 100;
    decoy_pct = 0;
    set_supply_delays(5, 60, 5, 60);
    if (part == "all" || part == "load") begin
      note("BIST start during a load");
      start_during_load();
    end
    if (part == "all" || part == "bypass") begin
      note("BIST start behind a bypass packet");
      start_behind_packet(64'h0000_0000_0000_0002, "bypass packet");
    end
    if (part == "all" || part == "unknown") begin
      note("BIST start behind a packet with an unknown opcode");
      start_behind_packet(64'h0000_0000_0000_0005, "unknown opcode");
    end
    if (part == "all" || part == "held") begin
      note("BIST start with data beats held in the ingress, list of 60 constants");
      start_with_held_beats(CASE_BASIC_IN, "list of 60 constants");
    end
    if (part == "all" || part == "held_empty") begin
      note("BIST start with data beats held in the ingress, empty list");
      start_with_held_beats(CASE_EMPTY_IN, "empty list");
    end
    if (part == "all" || part == "queued") begin
      note("BIST start behind a queued load");
      start_behind_queued_load();
    end
    if (part == "all" || part == "fault") begin
      note("BIST start while a load waits for power");
      for (int unsigned after = 0; after <= 2; after++) begin
        start_across_power_fault(after);
      end
    end
  endtask

  // Run

  initial begin : run
    real tck_phase;
    int unsigned limit_us;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    fault_fakeram = $test$plusargs("fault_fakeram");
    fault_regfile = $test$plusargs("fault_regfile");
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("[%t] %s: seed %0d, core_clk %0.3f ns, tck %0.3f ns", $realtime, test_name, seed, period_ns,
             tck_period_ns);

    // Case files
    $readmemh("tests/cases/loads.hex", case_words);
    $readmemh("tests/cases/bank_keys.hex", key_words);
    if (case_words[0] != 64'(CASE_COUNT)) begin
      fail("tests/cases/loads.hex does not hold the expected cases");
    end

    // Clocks, tck at a random phase
    tck_phase = real'($urandom_range(19999)) / 1000.0;
    fork
      forever #(period_ns / 2.0) core_clk = !core_clk;
      begin
        #(tck_phase);
        forever #(tck_period_ns / 2.0) tck = !tck;
      end
    join_none

    // Watchdog
    limit_us = test_name == "workload" ? 300 : 600;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
      end
    join_none

    // Both resets from power-on
    core_rst_n = 1'b0;
    tap_reset = 1'b1;
    #(tck_period_ns * 3.0);
    @(posedge tck);
    #(tck_period_ns / 4.0);
    tap_reset = 1'b0;
    tap_idle(1);
    @(posedge core_clk);
    #(period_ns * 0.35);
    core_rst_n = 1'b1;
    model_core_reset();
    checking = 1'b1;
    cycles(10);
    tap_idle(1);

    case (test_name)
      "workload": test_workload();
      "filter": test_filter();
      "reload": test_reload();
      "stress": test_stress();
      "power": test_power();
      "reset": test_reset();
      "tap": test_tap();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "bypass": test_bypass();
      "bist_stream": test_bist_stream();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    stop_feeder();
    wait_drain("end of run");
    cycles(50);
    if (faults_seen != supply_drops) begin
      fail($sformatf("%0d supply faults gave %0d power-fault status beats", supply_drops, faults_seen));
    end
    if (!failed) begin
      $display("[%t] %s: %0d beats in, %0d data beats and %0d status beats out, %0d supply faults", $realtime,
               test_name, ingress_beats, egress_data_beats, status_beats, faults_seen);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
