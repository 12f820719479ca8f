// Configuration decoder
module config_decoder (
  input  logic         clk,
  input  logic         rst,

  // Configuration beats from the ingress
  input  logic         config_valid,
  input  logic         config_header,
  input  logic         config_last,
  input  logic [255:0] config_data,
  input  logic [3:0]   config_rows,
  output logic         config_ready,

  // Path control
  output logic         hold,
  output logic         use_table,
  output logic         select_all,
  output logic         unfiltered,
  output logic         filter_not_in,

  // Beats still on their way
  input  logic         ingress_busy,
  input  logic         bypass_busy,
  input  logic         egress_busy,
  input  logic [6:0]   inside_count,

  // Power sequencer
  output logic         power_request,
  input  logic         table_on,
  input  logic         power_fault,

  // Loader
  output logic         load_valid,
  output logic         load_header,
  output logic         load_last,
  output logic [255:0] load_data,
  output logic [3:0]   load_rows,
  input  logic         load_ready,
  input  logic         status_valid,
  output logic         status_ready,
  input  logic [10:0]  status_count,
  input  logic         status_failed,
  input  logic [10:0]  status_index,

  // Memory BIST, due once every beat ahead of the start has left the ingress
  input  logic         start_due,
  input  logic         bist_running,
  output logic         bist_start,

  // Status beat toward the egress
  output logic         report_valid,
  input  logic         report_ready,
  output logic [10:0]  report_count,
  output logic         report_failed,
  output logic         report_fault,
  output logic [10:0]  report_index,
  output logic [6:0]   report_lost
);

  localparam logic [7:0] OPCODE_LOAD   = 8'h01;
  localparam logic [7:0] OPCODE_BYPASS = 8'h02;

  typedef enum logic [3:0] {
    IDLE,
    CONFIG_DRAIN,
    CONFIG_POWER,
    LOAD_STREAM,
    LOAD_STATUS,
    LOAD_REPORT,
    DISCARD,
    BIST_DRAIN,
    BIST_POWER,
    BIST_STARTED,
    BIST_RUN,
    FAULT_WAIT,
    FAULT_REPORT
  } state_t;

  state_t state;
  state_t state_next;

  // Mode and list state
  logic mode_filter;
  logic mode_not_in;
  logic list_valid;
  logic list_empty;

  assign use_table = mode_filter && list_valid && !list_empty;
  assign select_all = !(mode_filter && !mode_not_in && list_valid && list_empty);
  assign unfiltered = mode_filter && !list_valid;
  assign filter_not_in = mode_not_in;

  // Header fields, read while the header waits at the head of the ingress
  logic header_load;
  logic header_bypass;

  assign header_load = (config_data[7:0] == OPCODE_LOAD);
  assign header_bypass = (config_data[7:0] == OPCODE_BYPASS);

  // Check that both paths and the egress are empty
  logic drained;
  logic bypass_drained;

  assign bypass_drained = !ingress_busy && !bypass_busy;
  assign drained = bypass_drained && !egress_busy && (inside_count == 7'd0);

  // Take configuration beats
  logic config_pop;
  logic load_take;

  assign config_ready = ((state == LOAD_STREAM) && !load_valid) || (state == DISCARD);
  assign config_pop = config_valid && config_ready;
  assign load_take = config_pop && (state == LOAD_STREAM);

  // Fault bookkeeping
  logic       fault_pending;
  logic       lost_valid;
  logic [6:0] lost_count;
  logic [1:0] fault_delay;
  logic       discard_rest;
  logic       status_taken;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_due) begin
          state_next = BIST_DRAIN;
        end else if (config_valid && config_header) begin
          state_next = CONFIG_DRAIN;
        end
      end
      CONFIG_DRAIN: begin
        if (drained && header_load) begin
          state_next = CONFIG_POWER;
        end else if (drained) begin
          state_next = DISCARD;
        end
      end
      CONFIG_POWER: begin
        if (table_on) begin
          state_next = LOAD_STREAM;
        end
      end
      LOAD_STREAM: begin
        if (config_pop && config_last) begin
          state_next = LOAD_STATUS;
        end
      end
      LOAD_STATUS: begin
        if (status_taken && !load_valid) begin
          state_next = LOAD_REPORT;
        end
      end
      LOAD_REPORT: begin
        if (report_ready && (fault_pending || power_fault)) begin
          state_next = FAULT_WAIT;
        end else if (report_ready) begin
          state_next = IDLE;
        end
      end
      DISCARD: begin
        if (config_pop && config_last) begin
          state_next = IDLE;
        end
      end
      BIST_DRAIN: begin
        if (drained) begin
          state_next = BIST_POWER;
        end
      end
      BIST_POWER: begin
        if (table_on) begin
          state_next = BIST_STARTED;
        end
      end
      BIST_STARTED: begin
        state_next = BIST_RUN;
      end
      BIST_RUN: begin
        if (!bist_running) begin
          state_next = IDLE;
        end
      end
      FAULT_WAIT: begin
        if (lost_valid && bypass_drained) begin
          state_next = FAULT_REPORT;
        end
      end
      FAULT_REPORT: begin
        if (report_ready && discard_rest) begin
          state_next = DISCARD;
        end else if (report_ready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    // Send a waiting load status before the fault status
    if (power_fault && state != LOAD_REPORT) begin
      state_next = FAULT_WAIT;
    end
  end

  // State and path control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      hold <= 1'b0;
      report_valid <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      state <= state_next;
      hold <= (state_next != IDLE) && (state_next != DISCARD);
      report_valid <= (state_next == LOAD_REPORT) || (state_next == FAULT_REPORT);
      bist_start <= (state_next == BIST_STARTED);
    end
  end

  // Mode, list and power request
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_filter <= 1'b0;
      mode_not_in <= 1'b0;
      list_valid <= 1'b0;
      list_empty <= 1'b0;
      power_request <= 1'b0;
    end else if (power_fault) begin
      list_valid <= 1'b0;
      power_request <= 1'b0;
    end else begin
      case (state)
        CONFIG_DRAIN: begin
          if (drained && header_load) begin
            mode_filter <= 1'b1;
            mode_not_in <= config_data[8];
            list_valid <= 1'b0;
            power_request <= 1'b1;
          end else if (drained && header_bypass) begin
            mode_filter <= 1'b0;
            mode_not_in <= 1'b0;
            list_valid <= 1'b0;
            power_request <= 1'b0;
          end
        end
        LOAD_REPORT: begin
          if (report_ready) begin
            list_valid <= !report_failed && !fault_pending;
            list_empty <= (report_count == 11'd0);
          end
        end
        BIST_DRAIN: begin
          if (drained) begin
            power_request <= 1'b1;
          end
        end
        BIST_RUN: begin
          if (!bist_running) begin
            list_valid <= 1'b0;
            power_request <= mode_filter;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Forward load beats
  always_ff @(posedge clk) begin
    if (rst || power_fault) begin
      load_valid <= 1'b0;
    end else if (load_take) begin
      load_valid <= 1'b1;
    end else if (load_ready) begin
      load_valid <= 1'b0;
    end
  end

  // Keep one copy of the valid per data word to enable the wide beat register
  logic [3:0] load_busy;

  for (genvar word = 0; word < 4; word++) begin : g_load_busy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || power_fault) begin
        load_busy[word] <= 1'b0;
      end else if (load_take) begin
        load_busy[word] <= 1'b1;
      end else if (load_ready) begin
        load_busy[word] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!load_valid) begin
      load_header <= config_header;
      load_last <= config_last;
      load_rows <= config_rows;
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_load_word
    always_ff @(posedge clk) begin
      if (!load_busy[word]) begin
        load_data[64*word +: 64] <= config_data[64*word +: 64];
      end
    end
  end

  // Take the loader status
  logic status_open;

  assign status_open = (state == LOAD_STREAM) || (state == LOAD_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_ready <= 1'b0;
      status_taken <= 1'b0;
    end else begin
      status_ready <= status_open && status_valid && !status_ready && !status_taken && !power_fault;
      if (state == CONFIG_POWER) begin
        status_taken <= 1'b0;
      end else if (status_valid && status_ready) begin
        status_taken <= 1'b1;
      end
    end
  end

  // Read the beats lost in the table two cycles after the fault, before the table reset clears the count
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_pending <= 1'b0;
      fault_delay <= '0;
      lost_valid <= 1'b0;
      discard_rest <= 1'b0;
    end else begin
      fault_delay <= {fault_delay[0], power_fault};
      if (power_fault) begin
        fault_pending <= 1'b1;
        discard_rest <= ((state == LOAD_STREAM) || (state == DISCARD)) && !(config_pop && config_last);
      end else if (state == FAULT_REPORT && report_ready) begin
        fault_pending <= 1'b0;
      end
      if (fault_delay[1]) begin
        lost_valid <= 1'b1;
      end else if (state == FAULT_REPORT && report_ready) begin
        lost_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fault_delay[1]) begin
      lost_count <= inside_count;
    end
  end

  // Status fields
  always_ff @(posedge clk) begin
    if (status_valid && status_ready && !power_fault) begin
      report_count <= status_count;
      report_failed <= status_failed;
      report_fault <= 1'b0;
      report_index <= status_index;
      report_lost <= '0;
    end else if (state == FAULT_WAIT && state_next == FAULT_REPORT) begin
      report_count <= '0;
      report_failed <= 1'b0;
      report_fault <= 1'b1;
      report_index <= '0;
      report_lost <= lost_count;
    end
  end

endmodule
