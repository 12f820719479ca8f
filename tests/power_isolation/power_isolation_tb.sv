// Power sequence and isolation bench
`timescale 1ns/1ps

// The mutant check simulates a flattened netlist in which only ports, kit cells and macros keep
// their names. The bench therefore watches the table clock gate, the isolation inverters and the
// clamp cells through probes bound into those cells, and finds each one by its instance path.
// The clamps of chain ends 0 to 17 (u_iso_scan) and the gates of the always-on chain ends 18 to 23
// (u_scan_gate) are AND gates with scan_mode, not with an isolation enable, so they hold scan_out
// at 0 with the table on as well. The left pocket has no isolation inverter, so its enable is read
// at the OR clamps of the BIST result.
package power_isolation_pkg;

  localparam int GROUP_SCAN = 0;
  localparam int GROUP_LOADER = 1;
  localparam int GROUP_RETIRED = 2;
  localparam int GROUP_BIST = 3;
  localparam int GROUPS = 4;

  localparam int POCKET_INGRESS = 0;
  localparam int POCKET_EGRESS = 1;
  localparam int POCKET_LEFT = 2;
  localparam int POCKETS = 3;

  typedef enum logic [1:0] {
    DRIVE_NONE,
    DRIVE_ONES,
    DRIVE_ZEROS
  } drive_t;

  // Clamp probes
  drive_t      drive = DRIVE_NONE;
  drive_t      chain_end_drive = DRIVE_NONE;
  int unsigned clamp_checks = 0;
  int unsigned chain_end_checks = 0;
  int unsigned clamp_errors = 0;
  string       first_clamp_error = "";
  int unsigned clamps_found [GROUPS] = '{0, 0, 0, 0};
  int unsigned scan_gates_found = 0;

  // Table clock and isolation enables
  int unsigned table_edges = 0;
  int unsigned clock_gates_found = 0;
  logic [POCKETS-1:0] isolation = '0;
  int unsigned enables_found = 0;
  int unsigned left_enable_pins = 0;

  function automatic logic contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int clamp_group(input string path);
    if (contains(path, "u_iso_scan.")) return GROUP_SCAN;
    if (contains(path, "u_iso_ingress.")) return GROUP_LOADER;
    if (contains(path, "u_iso_egress.")) return GROUP_RETIRED;
    if (contains(path, "u_iso_left.")) return GROUP_BIST;
    return -1;
  endfunction

  function automatic logic is_scan_gate(input string path);
    return contains(path, "u_scan_gate.");
  endfunction

  function automatic int pocket_of(input string path);
    if (contains(path, "u_iso_ingress.")) return POCKET_INGRESS;
    if (contains(path, "u_iso_egress.")) return POCKET_EGRESS;
    return -1;
  endfunction

  function automatic void clamp_error(input string text);
    if (clamp_errors == 0) begin
      first_clamp_error = text;
    end
    clamp_errors++;
  endfunction

endpackage

// Clamp to 0, or gate of an always-on chain end, with its input driven on request
module and_clamp_probe (
  input wire data,
  input wire enable,
  input wire result
);
  import power_isolation_pkg::*;

  string path;
  int    group = -1;
  logic  scan_gate = 1'b0;

  initial begin
    path = $sformatf("%m");
    group = clamp_group(path);
    scan_gate = is_scan_gate(path);
    if (group >= 0) begin
      clamps_found[group]++;
    end
    if (scan_gate) begin
      scan_gates_found++;
    end
  end

  always @(drive) begin
    if (group >= 0 || scan_gate) begin
      case (drive)
        DRIVE_ONES: force AND2x2_ASAP7_75t_R.A = 1'b1;
        DRIVE_ZEROS: force AND2x2_ASAP7_75t_R.A = 1'b0;
        default: release AND2x2_ASAP7_75t_R.A;
      endcase
    end
  end

  // Drive the chain ends alone, with the table on
  always @(chain_end_drive) begin
    if (group == GROUP_SCAN || scan_gate) begin
      case (chain_end_drive)
        DRIVE_ONES: force AND2x2_ASAP7_75t_R.A = 1'b1;
        DRIVE_ZEROS: force AND2x2_ASAP7_75t_R.A = 1'b0;
        default: release AND2x2_ASAP7_75t_R.A;
      endcase
    end
  end

  always @(chain_end_checks) begin
    if ((group == GROUP_SCAN || scan_gate) && chain_end_checks != 0 && result != 1'b0) begin
      clamp_error($sformatf("%s passes %b with input %b and scan_mode %b, table on", path, result, data, enable));
    end
  end

  // Check only on a new count, because the start value of clamp_checks also wakes this process
  always @(clamp_checks) begin
    if (group >= 0 && clamp_checks != 0 && result != 1'b0) begin
      clamp_error($sformatf("%s passes %b with input %b and enable %b, off value 0", path, result, data, enable));
    end
    if (scan_gate && clamp_checks != 0 && result != 1'b0) begin
      clamp_error($sformatf("%s passes %b with input %b and scan_mode %b", path, result, data, enable));
    end
  end
endmodule

// Clamp to 1, with its input driven on request
module or_clamp_probe (
  input wire data,
  input wire enable,
  input wire result
);
  import power_isolation_pkg::*;

  string path;
  int    group = -1;

  initial begin
    path = $sformatf("%m");
    group = clamp_group(path);
    if (group >= 0) begin
      clamps_found[group]++;
    end
    if (group == GROUP_BIST) begin
      left_enable_pins++;
      isolation[POCKET_LEFT] = enable;
    end
  end

  // Read the left pocket's isolation enable, which drives these clamps with no inverter
  always @(enable) begin
    if (group == GROUP_BIST) begin
      isolation[POCKET_LEFT] = enable;
    end
  end

  always @(drive) begin
    if (group >= 0) begin
      case (drive)
        DRIVE_ONES: force OR2x2_ASAP7_75t_R.A = 1'b1;
        DRIVE_ZEROS: force OR2x2_ASAP7_75t_R.A = 1'b0;
        default: release OR2x2_ASAP7_75t_R.A;
      endcase
    end
  end

  // Check only on a new count, because the start value of clamp_checks also wakes this process
  always @(clamp_checks) begin
    if (group >= 0 && clamp_checks != 0 && result != 1'b1) begin
      clamp_error($sformatf("%s passes %b with input %b and enable %b, off value 1", path, result, data, enable));
    end
  end
endmodule

// Isolation enable of one pocket, at the input of its clamp inverter
module isolation_probe (
  input wire enable
);
  import power_isolation_pkg::*;

  int pocket = -1;

  initial begin
    pocket = pocket_of($sformatf("%m"));
    if (pocket >= 0) begin
      enables_found++;
      isolation[pocket] = enable;
    end
  end

  always @(enable) begin
    if (pocket >= 0) begin
      isolation[pocket] = enable;
    end
  end
endmodule

// Rising edges of the table clock
module clock_gate_probe (
  input wire gated
);
  import power_isolation_pkg::*;

  logic watched = 1'b0;

  initial begin
    watched = contains($sformatf("%m"), "u_table_clock_gate.");
    if (watched) begin
      clock_gates_found++;
    end
  end

  always @(posedge gated) begin
    if (watched) begin
      table_edges++;
    end
  end
endmodule

bind AND2x2_ASAP7_75t_R and_clamp_probe u_power_isolation_probe (.data(A), .enable(B), .result(Y));
bind OR2x2_ASAP7_75t_R or_clamp_probe u_power_isolation_probe (.data(A), .enable(B), .result(Y));
bind INVx1_ASAP7_75t_R isolation_probe u_power_isolation_probe (.enable(A));
bind ICGx1_ASAP7_75t_R clock_gate_probe u_power_isolation_probe (.gated(GCLK));

module power_isolation_tb;
  import power_isolation_pkg::*;

  // Clamp counts from the isolation table: ends of chains 0 to 17; 4 lane credits with loader
  // ready, status valid, count (11), failed and index (11); retired valid, bitmap (4), tlast and
  // data (256); BIST done and 12 fail flags
  localparam int unsigned CLAMPS_EXPECTED [GROUPS] = '{18, 29, 262, 13};
  localparam int unsigned SCAN_GATES_EXPECTED = 6;
  localparam logic [5:0]  USER_STATUS = 6'b010000;
  localparam int unsigned POWER_UP_RESET = 17;
  localparam int unsigned POWER_DOWN_RESET = 4;
  localparam int unsigned STREAM_BEATS = 32;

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

  // Run settings
  string       test_name = "";
  int unsigned seed = 1;
  real         period_ns = 1.0;
  real         tck_period_ns = 20.13;
  logic        failed = 1'b0;
  string       fail_reason = "";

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
  logic         m_axis_tready = 1'b1;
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
  int unsigned rise_min = 2;
  int unsigned rise_max = 40;
  int unsigned fall_min = 2;
  int unsigned fall_max = 40;
  int unsigned supply_violations;
  int unsigned supply_drops;

  power_manager_model power_manager (
    .clk          (core_clk),
    .checking     (checking),
    .core_rst_n   (core_rst_n),
    .pwr_req      (pwr_req),
    .pwr_ack      (pwr_ack),
    .rise_min     (rise_min),
    .rise_max     (rise_max),
    .fall_min     (fall_min),
    .fall_max     (fall_max),
    .drop_request (1'b0),
    .violations   (supply_violations),
    .drops        (supply_drops)
  );

  // Messages and ending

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

  function automatic string show(input out_beat_t beat);
    return $sformatf("user %b keep %h last %b data %h %h %h %h", beat.user, beat.keep, beat.last,
                     beat.data[255:192], beat.data[191:128], beat.data[127:64], beat.data[63:0]);
  endfunction

  // Clocks
  always begin : core_clock
    #(period_ns / 2.0);
    core_clk = !core_clk;
  end

  always begin : test_clock
    #(tck_period_ns / 2.0);
    tck = !tck;
  end

  // Stream model

  in_beat_t    ingress_queue [$];
  out_beat_t   egress_expected [$];
  int unsigned cycle_count = 0;
  int unsigned egress_beats = 0;
  int unsigned first_egress_cycle = 0;
  int unsigned last_egress_cycle = 0;
  logic        in_fire = 1'b0;

  function automatic out_beat_t bypass_result(input in_beat_t beat);
    out_beat_t result;
    int        count;
    result = '0;
    count = 0;
    for (int row = 0; row < 4; row++) begin
      if (&beat.keep[8*row +: 8]) begin
        result.data[64*count +: 64] = beat.data[64*row +: 64];
        result.keep[8*count +: 8] = 8'hFF;
        result.user[row] = 1'b1;
        count++;
      end
    end
    result.last = beat.last;
    return result;
  endfunction

  function automatic out_beat_t status_result(input logic [10:0] count);
    out_beat_t result;
    result = '0;
    result.data[10:0] = count;
    result.keep = '1;
    result.user = USER_STATUS;
    result.last = 1'b1;
    return result;
  endfunction

  function automatic in_beat_t beat_of(input logic [63:0] w0, input logic [63:0] w1, input logic [63:0] w2,
                                       input logic [63:0] w3, input logic [31:0] keep, input logic last,
                                       input logic user);
    in_beat_t beat;
    beat.data = {w3, w2, w1, w0};
    beat.keep = keep;
    beat.last = last;
    beat.user = user;
    return beat;
  endfunction

  // Sample at mid-cycle, drive a quarter cycle after the rising edge
  always begin : core_side
    out_beat_t got;
    @(negedge core_clk);
    cycle_count++;
    in_fire = s_axis_tvalid && s_axis_tready;
    if (checking && core_rst_n && m_axis_tvalid && m_axis_tready) begin
      got = {m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast};
      if (egress_expected.size() == 0) begin
        fail($sformatf("unexpected egress beat: %s", show(got)));
      end else if (got != egress_expected[0]) begin
        $display("  expected %s", show(egress_expected[0]));
        $display("  got      %s", show(got));
        fail($sformatf("egress beat %0d differs from the prediction", egress_beats));
      end else begin
        void'(egress_expected.pop_front());
      end
      if (egress_beats == 0) begin
        first_egress_cycle = cycle_count;
      end
      egress_beats++;
      last_egress_cycle = cycle_count;
    end
    @(posedge core_clk);
    #(period_ns / 4.0);
    if (in_fire) begin
      void'(ingress_queue.pop_front());
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid && ingress_queue.size() != 0) begin
      s_axis_tdata = ingress_queue[0].data;
      s_axis_tkeep = ingress_queue[0].keep;
      s_axis_tlast = ingress_queue[0].last;
      s_axis_tuser = ingress_queue[0].user;
      s_axis_tvalid = 1'b1;
    end
  end

  task automatic wait_drain(input string what);
    int unsigned start;
    start = cycle_count;
    while (ingress_queue.size() != 0 || egress_expected.size() != 0 || s_axis_tvalid) begin
      @(posedge core_clk);
      if (cycle_count - start > 20000) begin
        fail($sformatf("%s: %0d beats still wait at the ingress and %0d at the egress", what,
                       ingress_queue.size(), egress_expected.size()));
      end
    end
  endtask

  // Load a list of c0 and two more constants, the fourth row invalid, and expect a count of 3
  task automatic send_load(output logic [63:0] first, output logic [63:0] second, output logic [63:0] third);
    logic [63:0] header;
    logic [63:0] seed0;
    logic [63:0] seed1;
    header = 64'h01;
    seed0 = {$urandom, $urandom} | 64'h1;
    seed1 = {$urandom, $urandom} | 64'h1;
    first = {$urandom, $urandom};
    second = first ^ 64'h1;
    third = first ^ 64'h2;
    ingress_queue.push_back(beat_of(header, seed0, seed1, '0, $urandom, 1'b0, 1'b1));
    ingress_queue.push_back(beat_of(first, second, third, {$urandom, $urandom}, 32'h00FF_FFFF, 1'b1, 1'b0));
    egress_expected.push_back(status_result(11'd3));
  endtask

  // Send one beat through the table in mode in: rows 0, 2 and 3 hold list values
  task automatic send_lookup(input logic [63:0] first, input logic [63:0] second, input logic [63:0] third);
    logic [63:0] other;
    out_beat_t   want;
    other = ~first;
    ingress_queue.push_back(beat_of(second, other, third, first, '1, 1'b1, 1'b0));
    want = '0;
    want.data[191:0] = {first, third, second};
    want.keep = 32'h00FF_FFFF;
    want.user = 6'b001101;
    want.last = 1'b1;
    egress_expected.push_back(want);
  endtask

  task automatic send_bypass();
    ingress_queue.push_back(beat_of(64'h02, {$urandom, $urandom}, {$urandom, $urandom}, {$urandom, $urandom},
                                    $urandom, 1'b1, 1'b1));
  endtask

  task automatic wait_supply(input logic level, input string what);
    int unsigned start;
    start = cycle_count;
    while (!(pwr_req == level && pwr_ack == level)) begin
      @(posedge core_clk);
      if (cycle_count - start > 20000) begin
        fail($sformatf("%s: pwr_req and pwr_ack never both reached %b", what, level));
      end
    end
  endtask

  // Power the table up with a load, pass one beat through it, and power it down with a bypass packet
  task automatic power_cycle(input int unsigned round);
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    note($sformatf("round %0d: load packet", round));
    send_load(first, second, third);
    send_lookup(first, second, third);
    wait_drain("load and lookup");
    if (!(pwr_req && pwr_ack)) begin
      fail("the table is not powered after a load");
    end
    note($sformatf("round %0d: status beat and lookup beat as predicted, bypass packet", round));
    send_bypass();
    wait_drain("bypass packet");
    wait_supply(1'b0, "power-down");
    cycles(4);
    note($sformatf("round %0d: table off", round));
  endtask

  // Power sequence monitor, sampled a quarter cycle after each rising edge of core_clk
  logic        monitor_on = 1'b0;
  int unsigned power_ups = 0;
  int unsigned power_downs = 0;

  always begin : power_monitor
    int unsigned        edges_before;
    logic               request_before;
    logic [POCKETS-1:0] isolation_before;
    logic               new_edge;
    logic               rising_up;
    logic               falling_down;
    int unsigned        up_edges;
    int unsigned        down_edges;
    int unsigned        stopped_cycles;
    logic               ack_before;

    wait (monitor_on);
    @(posedge core_clk);
    #(period_ns / 4.0);
    edges_before = table_edges;
    request_before = pwr_req;
    ack_before = pwr_ack;
    isolation_before = isolation;
    rising_up = 1'b0;
    falling_down = 1'b0;
    up_edges = 0;
    down_edges = 0;
    stopped_cycles = 0;
    while (monitor_on) begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      new_edge = table_edges != edges_before;
      stopped_cycles = new_edge ? 0 : stopped_cycles + 1;

      // Count the table clock edges from pwr_ack rising to the first isolation enable falling
      if (pwr_ack && !ack_before && pwr_req) begin
        rising_up = 1'b1;
        up_edges = 0;
      end else if (rising_up && isolation != '1) begin
        note($sformatf("power-up: %0d table-clock edges after pwr_ack rose and before isolation fell",
                       up_edges));
        if (up_edges < POWER_UP_RESET) begin
          fail($sformatf("power-up: isolation fell after %0d table-clock edges, the table reset needs %0d",
                         up_edges, POWER_UP_RESET));
        end
        rising_up = 1'b0;
        power_ups++;
      end else if (rising_up) begin
        up_edges += new_edge;
      end

      // Count the table clock edges from the last isolation enable rising to pwr_req falling
      if (isolation == '1 && isolation_before != '1 && pwr_req && pwr_ack) begin
        falling_down = 1'b1;
        down_edges = 0;
      end else if (falling_down && request_before && !pwr_req) begin
        note($sformatf("power-down: %0d table-clock edges after isolation rose, clock stopped %0d cycles before pwr_req fell",
                       down_edges, stopped_cycles));
        if (down_edges < POWER_DOWN_RESET) begin
          fail($sformatf("power-down: the table clock stopped %0d edges after isolation rose, the table reset needs %0d",
                         down_edges, POWER_DOWN_RESET));
        end
        if (stopped_cycles == 0) begin
          fail("power-down: pwr_req fell while the table clock was still running");
        end
        falling_down = 1'b0;
        power_downs++;
      end else if (falling_down) begin
        down_edges += new_edge;
      end

      // Hold the handshake of the power manager model
      if (supply_violations != 0) begin
        fail("the power handshake was broken");
      end

      // Run the table clock only between pwr_ack rising and pwr_req falling
      if (new_edge && !(pwr_req && pwr_ack)) begin
        fail($sformatf("the table clock ran with pwr_req %b and pwr_ack %b", pwr_req, pwr_ack));
      end

      // Keep every isolation enable raised while the supply is not up on both sides
      if (!(pwr_req && pwr_ack) && isolation != '1) begin
        fail($sformatf("isolation enables %b with pwr_req %b and pwr_ack %b", isolation, pwr_req, pwr_ack));
      end

      edges_before = table_edges;
      request_before = pwr_req;
      ack_before = pwr_ack;
      isolation_before = isolation;
    end
  end

  // TAP, driven on falling edges of tck and read before the next one

  task automatic tap_read(output logic [15:0] value);
    @(negedge tck);
    tap_sel = 1'b1;
    tap_capture = 1'b1;
    @(negedge tck);
    tap_capture = 1'b0;
    tap_shift = 1'b1;
    value[0] = tap_tdo;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      @(negedge tck);
      value[bit_index] = tap_tdo;
    end
    tap_shift = 1'b0;
    @(negedge tck);
    tap_sel = 1'b0;
  endtask

  // Clamp checks

  task automatic check_clamps(input string what);
    clamp_checks++;
    #(period_ns / 8.0);
    if (clamp_errors != 0) begin
      fail($sformatf("%s: %0d clamp outputs off their off value, first %s", what, clamp_errors, first_clamp_error));
    end
  endtask

  task automatic check_probes();
    string names [GROUPS] = '{"scan chain end", "loader and credit", "retired beat", "BIST result"};
    for (int group = 0; group < GROUPS; group++) begin
      note($sformatf("%0d %s clamps found", clamps_found[group], names[group]));
      if (clamps_found[group] != CLAMPS_EXPECTED[group]) begin
        fail($sformatf("%0d %s clamps found, the isolation table gives %0d", clamps_found[group], names[group],
                       CLAMPS_EXPECTED[group]));
      end
    end
    note($sformatf("%0d always-on chain end gates found", scan_gates_found));
    if (scan_gates_found != SCAN_GATES_EXPECTED) begin
      fail($sformatf("%0d always-on chain end gates found, expected %0d", scan_gates_found, SCAN_GATES_EXPECTED));
    end
    if (clock_gates_found != 1 || enables_found + (left_enable_pins != 0) != POCKETS) begin
      fail($sformatf("found %0d table clock gates and %0d isolation enables, expected 1 and %0d",
                     clock_gates_found, enables_found + (left_enable_pins != 0), POCKETS));
    end
  endtask

  // Drive every table output into the clamps, and the always-on chain ends into their gates, to one
  // level and check what the always-on side and scan_out see
  task automatic drive_clamps(input drive_t level, input string what);
    logic [15:0] captured;
    in_beat_t    beat;
    note($sformatf("%s: table outputs driven at every clamp input, always-on chain ends at their gates", what));
    drive = level;
    cycles(2);
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(negedge core_clk);
      if (scan_out != '0) begin
        fail($sformatf("%s: scan_out is %h, the clamps of chains 0 to 17 and the gates of chains 18 to 23 hold it at 0",
                       what, scan_out));
      end
      if (m_axis_tvalid || pwr_req) begin
        fail($sformatf("%s: m_axis_tvalid %b and pwr_req %b with no beat sent and the table off", what,
                       m_axis_tvalid, pwr_req));
      end
      check_clamps(what);
    end

    // Stream bypass beats back to back, the last one closing its packet
    egress_beats = 0;
    for (int count = 0; count < STREAM_BEATS; count++) begin
      beat = beat_of({$urandom, $urandom}, {$urandom, $urandom}, {$urandom, $urandom}, {$urandom, $urandom},
                     $urandom_range(3) == 0 ? $urandom : '1, $urandom_range(3) == 0 || count == STREAM_BEATS - 1,
                     1'b0);
      ingress_queue.push_back(beat);
      egress_expected.push_back(bypass_result(beat));
    end
    while (ingress_queue.size() != 0 || egress_expected.size() != 0) begin
      @(negedge core_clk);
      if (scan_out != '0) begin
        fail($sformatf("%s: scan_out is %h while streaming", what, scan_out));
      end
      check_clamps(what);
      if (cycle_count > first_egress_cycle + 4 * STREAM_BEATS && egress_beats != 0) begin
        fail($sformatf("%s: the bypass stream stalled", what));
      end
    end
    wait_drain(what);
    if (last_egress_cycle - first_egress_cycle != STREAM_BEATS - 1) begin
      fail($sformatf("%s: %0d bypass beats took %0d cycles, not one a cycle", what, STREAM_BEATS,
                     last_egress_cycle - first_egress_cycle + 1));
    end
    note($sformatf("%s: %0d bypass beats at one a cycle, scan_out 0, every clamp at its off value and every chain end gate at 0", what,
                   STREAM_BEATS));

    // Read done, fail flags and the power state through the TAP
    tap_read(captured);
    check_clamps(what);
    note($sformatf("%s: TAP capture value %h", what, captured));
    if (captured != 16'h3FFF) begin
      fail($sformatf("%s: TAP captured %h, expected done, failed and every fail flag 1, table off, start 0 (3fff)",
                     what, captured));
    end
  endtask

  // Drive every chain end into its gate at 1 with the table on and traffic through it
  task automatic drive_chain_ends(input string what);
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    note($sformatf("%s: load, then every chain end driven at 1 with the table on", what));
    send_load(first, second, third);
    wait_drain("load before the chain ends");
    chain_end_drive = DRIVE_ONES;
    for (int beat = 0; beat < 8; beat++) begin
      send_lookup(first, second, third);
    end
    while (ingress_queue.size() != 0 || egress_expected.size() != 0) begin
      @(negedge core_clk);
      if (!(pwr_req && pwr_ack)) begin
        fail($sformatf("%s: the table went off", what));
      end
      if (scan_out != '0) begin
        fail($sformatf("%s: scan_out is %h with scan_mode 0 and the table on", what, scan_out));
      end
      chain_end_checks++;
      #(period_ns / 8.0);
      if (clamp_errors != 0) begin
        fail($sformatf("%s: %0d chain end gates off 0, first %s", what, clamp_errors, first_clamp_error));
      end
    end
    wait_drain(what);
    chain_end_drive = DRIVE_NONE;
    note($sformatf("%s: scan_out 0 and every chain end gate at 0 over %0d lookups", what, 8));
    send_bypass();
    wait_drain("bypass after the chain ends");
    wait_supply(1'b0, "power-down after the chain ends");
    cycles(4);
  endtask

  // Tests

  task automatic test_sequence();
    for (int unsigned round = 1; round <= 3; round++) begin
      power_cycle(round);
    end
  endtask

  task automatic test_clamps();
    power_cycle(1);
    drive_clamps(DRIVE_ONES, "clamp inputs at 1");
    drive_clamps(DRIVE_ZEROS, "clamp inputs at 0");
    drive = DRIVE_NONE;
    note("clamp inputs released");
    drive_chain_ends("chain ends at 1");
    power_cycle(2);
  endtask

  // Watchdog
  initial begin : watchdog
    #(100_000.0);
    fail("watchdog: the run did not end within 100 us");
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sequence";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    void'($urandom(seed));
    rise_min = $urandom_range(8, 1);
    rise_max = rise_min + $urandom_range(40);
    fall_min = $urandom_range(8, 1);
    fall_max = fall_min + $urandom_range(40);
    note($sformatf("seed %0d, pwr_ack rises after %0d to %0d cycles and falls after %0d to %0d", seed,
                   rise_min, rise_max, fall_min, fall_max));

    // Reset the core and the test-data register
    repeat (3) @(posedge tck);
    tap_reset = 1'b0;
    cycles(12);
    core_rst_n = 1'b1;
    cycles(12);
    checking = 1'b1;
    monitor_on = 1'b1;
    check_probes();
    if (pwr_req || isolation != '1) begin
      fail($sformatf("after reset pwr_req is %b and the isolation enables %b", pwr_req, isolation));
    end

    case (test_name)
      "sequence": test_sequence();
      "clamps": test_clamps();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(8);
    monitor_on = 1'b0;
    if (power_ups == 0 || power_ups != power_downs) begin
      fail($sformatf("%0d power-ups and %0d power-downs checked", power_ups, power_downs));
    end
    cycles(2);
    if (!failed) begin
      note($sformatf("%0d power-ups and %0d power-downs checked", power_ups, power_downs));
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
