// Scan outputs outside scan mode
`timescale 1ns/10ps

module scan_quiet_tb;

  localparam real CORE_PERIOD = 2.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 0.2;
  localparam int  RESET_CYCLES = 10;
  localparam int  ACK_DELAY = 8;
  localparam int  CONSTANTS = 8;
  localparam int  TRAFFIC_BEATS = 300;
  localparam int  WAIT_LIMIT = 20000;
  localparam int  SHOWN_ERRORS = 5;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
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
  wire          tap_tdo;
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
    .tap_sel       (1'b0),
    .tap_capture   (1'b0),
    .tap_shift     (1'b0),
    .tap_update    (1'b0),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(TCK_PERIOD / 2.0) tck = !tck;

  // Power manager: pwr_ack follows pwr_req a fixed number of cycles late
  logic [ACK_DELAY-1:0] request_history = '0;

  always @(negedge core_clk) begin
    request_history <= {request_history[ACK_DELAY-2:0], pwr_req === 1'b1};
    pwr_ack <= request_history[ACK_DELAY-1];
  end

  int unsigned cycle = 0;
  int unsigned errors = 0;
  logic [23:0] bits_seen = '0;
  int unsigned table_on_cycles = 0;
  int unsigned beats_out = 0;
  int unsigned status_beats = 0;
  logic        load_failed = 1'b0;
  logic        checking = 1'b0;

  // Check scan_out in the middle of every cycle, with the table on or off
  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if (pwr_req === 1'b1 && pwr_ack === 1'b1) begin
        table_on_cycles++;
      end
      if (scan_out !== '0) begin
        errors++;
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
          bits_seen[bit_index] |= scan_out[bit_index] !== 1'b0;
        end
        if (errors <= SHOWN_ERRORS) begin
          $display("quiet: [%t] scan_out %b with scan_mode 0, table %0s", $realtime, scan_out,
                   pwr_req === 1'b1 && pwr_ack === 1'b1 ? "on" : "off");
        end
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        beats_out++;
        if (m_axis_tuser === 6'b010000) begin
          status_beats++;
          load_failed = m_axis_tdata[16] !== 1'b0;
        end
      end
    end
  end

  // Offer one beat until it transfers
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
      if (wait_cycles == WAIT_LIMIT) begin
        $display("SCAN QUIET FAIL: s_axis_tready stayed 0 for %0d cycles", WAIT_LIMIT);
        $finish;
      end
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  logic [63:0] constants [CONSTANTS];
  logic [255:0] data;

  initial begin : run
    $timeformat(-9, 1, " ns", 0);

    // Reset the test-data register, then the core
    repeat (2) @(posedge tck);
    @(negedge tck);
    tap_reset = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    checking = 1'b1;
    repeat (10) @(posedge core_clk);
    #(DRIVE_DELAY);

    // Load a short list in mode in, which powers the table up
    for (int k = 0; k < CONSTANTS; k++) begin
      constants[k] = random_word();
    end
    $display("quiet: load of %0d constants", CONSTANTS);
    send({random_word(), random_word() | 64'd1, random_word() | 64'd1, 64'h0000_0000_0000_0001}, '1, 1'b0, 1'b1);
    for (int beat = 0; beat < CONSTANTS / 4; beat++) begin
      send({constants[4 * beat + 3], constants[4 * beat + 2], constants[4 * beat + 1], constants[4 * beat]}, '1,
           beat == CONSTANTS / 4 - 1, 1'b0);
    end
    for (int wait_cycles = 0; status_beats == 0; wait_cycles++) begin
      @(posedge core_clk);
      if (wait_cycles == WAIT_LIMIT) begin
        $display("SCAN QUIET FAIL: no status beat for the load");
        $finish;
      end
    end
    #(DRIVE_DELAY);
    if (load_failed) begin
      $display("SCAN QUIET FAIL: the load failed, so the table path is not used");
      $finish;
    end

    // Traffic through the table, half of the rows in the list, with back-pressure
    $display("quiet: %0d data beats through the table", TRAFFIC_BEATS);
    fork
      begin
        for (int beat = 0; beat < TRAFFIC_BEATS; beat++) begin
          for (int row = 0; row < 4; row++) begin
            data[64 * row +: 64] = $urandom_range(1) ? constants[$urandom_range(CONSTANTS - 1)] : random_word();
          end
          send(data, '1, beat % 16 == 15, 1'b0);
        end
      end
      begin
        while (beats_out < TRAFFIC_BEATS + 1) begin
          @(posedge core_clk);
          #(DRIVE_DELAY);
          m_axis_tready = $urandom_range(3) != 0;
        end
      end
    join
    m_axis_tready = 1'b1;
    repeat (50) @(posedge core_clk);

    // Verdict
    $display("quiet: %0d cycles checked, table on in %0d, %0d beats out", cycle, table_on_cycles, beats_out);
    if (table_on_cycles < TRAFFIC_BEATS) begin
      $display("SCAN QUIET FAIL: the table was on for only %0d cycles", table_on_cycles);
    end else if (errors != 0) begin
      $display("SCAN QUIET FAIL: scan_out was not 0 in %0d cycles with scan_mode 0, bits %b", errors, bits_seen);
    end else begin
      $display("SCAN QUIET PASS: scan_out 0 in every cycle with scan_mode 0, the table on in %0d of them", table_on_cycles);
    end
    $finish;
  end

endmodule
