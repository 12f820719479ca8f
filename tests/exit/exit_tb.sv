// Powered-down table check
`timescale 1ns/1ps

module exit_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 0.1;
  localparam int  CORE_RESET_CYCLES = 10;
  localparam int  STREAM_BEATS = 256;
  localparam int  STALL_BEATS = 96;
  localparam int  DRAIN_CYCLES = 200;
  localparam int  READY_WAIT_CYCLES = 100;
  localparam int  MAX_ERRORS = 10;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata = 'x;
  logic [31:0]  s_axis_tkeep = 'x;
  logic         s_axis_tlast = 1'bx;
  logic         s_axis_tuser = 1'bx;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire  [255:0] m_axis_tdata;
  wire  [31:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire  [5:0]   m_axis_tuser;
  wire          pwr_req;
  logic         pwr_ack = 1'b0;
  logic         tck = 1'b0;
  logic         tap_reset = 1'b1;
  logic         tap_sel = 1'b0;
  logic         tap_capture = 1'b0;
  logic         tap_shift = 1'b0;
  logic         tap_update = 1'b0;
  logic         tap_tdi = 1'b0;
  wire          tap_tdo;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  wire  [23:0]  scan_out;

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

  // Forces on the switched domain and the isolation enables, written by scripts/exit_criterion
  `include "exit_forces.svh"

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(TCK_PERIOD / 2.0) tck = !tck;

  int unsigned errors = 0;
  int unsigned cycle = 0;
  logic        checking = 1'b0;
  logic        tap_checking = 1'b0;
  logic        measuring = 1'b0;

  // Expected egress beats in order
  logic [255:0] expected_data [$];
  logic [31:0]  expected_keep [$];
  logic [5:0]   expected_user [$];
  logic         expected_last [$];
  logic [255:0] head_data;
  logic [31:0]  head_keep;
  logic [5:0]   head_user;
  logic         head_last;

  int unsigned stream_received = 0;
  int unsigned first_cycle = 0;
  int unsigned last_cycle = 0;
  int unsigned ingress_stalls = 0;
  int unsigned total_received = 0;

  // Test for X or Z by reduction, because Icarus 13 gives $isunknown of a concatenation as 1
  function automatic logic unknown(input logic [599:0] value);
    return (^value) === 1'bx;
  endfunction

  // Report an error, and stop at the tenth, since an unknown control state can hold the stream for ever
  task automatic error(input string message);
    errors++;
    $display("exit: [%t] %s", $realtime, message);
    if (errors == MAX_ERRORS) begin
      $display("EXIT FAIL: stopped at %0d failed checks", errors);
      $finish;
    end
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Check the outputs and the isolation enables in the middle of every cycle
  always @(negedge core_clk) begin
    if (checking) begin
      if (unknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep, pwr_req})) begin
        error($sformatf("unknown output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b m_axis_tkeep %h pwr_req %b",
                        s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep, pwr_req));
      end
      if (scan_out !== '0) begin
        error($sformatf("scan_out %h outside scan mode, not 0", scan_out));
      end
      if (m_axis_tvalid === 1'b1 && unknown(m_axis_tdata)) begin
        error($sformatf("unknown m_axis_tdata in a valid beat: %h", m_axis_tdata));
      end
      if (isolation_enables !== '1) begin
        error($sformatf("isolation enables %b, not all on", isolation_enables));
      end
      if (pwr_req !== 1'b0) begin
        error($sformatf("pwr_req %b, not 0, so the block asks to power the table in bypass mode", pwr_req));
      end
    end
  end

  // Check tap_tdo between the rising edges of tck
  always @(negedge tck) begin
    if (tap_checking && unknown({599'd0, tap_tdo})) begin
      error("unknown output: tap_tdo");
    end
  end

  // Compare each egress transfer with the next expected beat, and time the measured stream
  always @(negedge core_clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      total_received++;
      if (expected_data.size() == 0) begin
        error("egress beat with none expected");
      end else begin
        head_data = expected_data.pop_front();
        head_keep = expected_keep.pop_front();
        head_user = expected_user.pop_front();
        head_last = expected_last.pop_front();
        if (m_axis_tdata !== head_data || m_axis_tkeep !== head_keep || m_axis_tuser !== head_user
            || m_axis_tlast !== head_last) begin
          error($sformatf("egress beat %0d: tuser %b tkeep %h tlast %b word 0 %h, expected %b %h %b %h",
                          total_received, m_axis_tuser, m_axis_tkeep, m_axis_tlast, m_axis_tdata[63:0],
                          head_user, head_keep, head_last, head_data[63:0]));
        end
      end
      if (measuring && stream_received < STREAM_BEATS) begin
        if (stream_received == 0) begin
          first_cycle = cycle;
        end
        last_cycle = cycle;
        stream_received++;
      end
    end
  end

  // Queue the egress beat that bypass mode makes of an ingress data beat
  task automatic expect_bypass(input logic [255:0] data, input logic [31:0] keep, input logic last);
    logic [255:0] packed_data;
    logic [31:0]  packed_keep;
    logic [3:0]   bitmap;
    int           count;
    packed_data = '0;
    packed_keep = '0;
    bitmap = '0;
    count = 0;
    for (int row = 0; row < 4; row++) begin
      if (keep[8 * row +: 8] == 8'hff) begin
        bitmap[row] = 1'b1;
        packed_data[64 * count +: 64] = data[64 * row +: 64];
        packed_keep[8 * count +: 8] = 8'hff;
        count++;
      end
    end
    expected_data.push_back(packed_data);
    expected_keep.push_back(packed_keep);
    expected_user.push_back({2'b00, bitmap});
    expected_last.push_back(last);
  endtask

  // Offer one beat until it transfers; called just after a rising edge
  task automatic send(input logic [255:0] data, input logic [31:0] keep, input logic last, input logic user);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    s_axis_tuser = user;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(negedge core_clk);
      if (s_axis_tready === 1'b1) begin
        break;
      end
      if (wait_cycles == READY_WAIT_CYCLES) begin
        error($sformatf("s_axis_tready not 1 for %0d cycles", READY_WAIT_CYCLES));
      end
      if (measuring) begin
        ingress_stalls++;
      end
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tuser = 1'bx;
  endtask

  // Random data beat: each row valid with probability 3/4, an invalid row with a random partial keep
  task automatic send_data_beat(input logic last);
    logic [255:0] data;
    logic [31:0]  keep;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = $urandom;
    end
    for (int row = 0; row < 4; row++) begin
      keep[8 * row +: 8] = ($urandom % 4 != 0) ? 8'hff : 8'($urandom % 255);
    end
    expect_bypass(data, keep, last);
    send(data, keep, last, 1'b0);
  endtask

  initial begin : run
    $timeformat(-9, 3, " ns", 0);
    $display("exit: switched domain held at X (%0d flops and latches, %0d memories, %0d output bits), pwr_ack held at 0",
             FORCED_STATE, FORCED_MEMORIES, FORCED_OUTPUTS);

    // Reset the test-data register before releasing core_rst_n, because its start bit is unknown
    // until a falling edge of tck and reaches the BIST start detector through the synchronizer
    repeat (2) @(posedge tck);
    @(negedge tck);
    #(TCK_PERIOD / 4.0);
    tap_reset = 1'b0;
    tap_checking = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    #(DRIVE_DELAY);
    checking = 1'b1;
    $display("exit: [%t] tap_reset and core_rst_n released, checking every output from here", $realtime);

    // Bypass packet: one header beat with opcode 0x02
    repeat (4) @(posedge core_clk);
    #(DRIVE_DELAY);
    $display("exit: [%t] sending a bypass packet", $realtime);
    send({192'd0, 64'h02}, '1, 1'b1, 1'b1);

    // Measured stream with m_axis_tready at 1 and a new beat offered in every cycle
    $display("exit: [%t] streaming %0d data beats with m_axis_tready at 1", $realtime, STREAM_BEATS);
    measuring = 1'b1;
    for (int beat = 0; beat < STREAM_BEATS; beat++) begin
      send_data_beat(beat % 16 == 15);
    end
    repeat (DRAIN_CYCLES) begin
      @(negedge core_clk);
      if (stream_received == STREAM_BEATS) begin
        break;
      end
    end
    measuring = 1'b0;
    @(posedge core_clk);
    #(DRIVE_DELAY);

    // Stream again with gaps at both ends, for the content check only
    $display("exit: [%t] streaming %0d data beats with random gaps and back-pressure", $realtime, STALL_BEATS);
    fork
      begin
        for (int beat = 0; beat < STALL_BEATS; beat++) begin
          repeat ($urandom % 3) @(posedge core_clk);
          #(DRIVE_DELAY);
          send_data_beat(beat % 8 == 7);
        end
      end
      begin
        repeat (3 * STALL_BEATS) begin
          @(posedge core_clk);
          #(DRIVE_DELAY);
          m_axis_tready = ($urandom % 4 != 0);
        end
      end
    join
    @(posedge core_clk);
    #(DRIVE_DELAY);
    m_axis_tready = 1'b1;
    repeat (DRAIN_CYCLES) begin
      @(negedge core_clk);
      if (expected_data.size() == 0) begin
        break;
      end
    end
    @(posedge tck);

    // Verdict
    if (expected_data.size() != 0) begin
      error($sformatf("%0d beats never left the egress", expected_data.size()));
    end
    if (stream_received == STREAM_BEATS) begin
      $display("FIGURE bypass_beats_per_cycle %.4f", real'(STREAM_BEATS) / real'(last_cycle - first_cycle + 1));
      $display("FIGURE ingress_stall_cycles %0d", ingress_stalls);
    end else begin
      error($sformatf("only %0d of %0d measured beats left the egress", stream_received, STREAM_BEATS));
    end
    $display("exit: %0d egress beats compared", total_received);
    if (errors != 0) begin
      $display("EXIT FAIL: %0d checks failed", errors);
    end else begin
      $display("EXIT PASS");
    end
    $finish;
  end

endmodule
