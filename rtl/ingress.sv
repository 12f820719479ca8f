// Ingress
module ingress #(
  parameter int LANE_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst,

  // AXI4-Stream slave
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  // Path control
  input  logic         hold,
  input  logic         use_table,

  // BIST start and its place in the stream
  input  logic         start_request,
  output logic         start_due,

  // Configuration beats
  output logic         config_valid,
  output logic         config_header,
  output logic         config_last,
  output logic [255:0] config_data,
  output logic [3:0]   config_rows,
  input  logic         config_ready,

  // Issued data beat, shared by both paths
  output logic [255:0] beat_data,
  output logic [3:0]   beat_rows,
  output logic         beat_last,

  // Table path
  input  logic         table_reset,
  output logic         beat_valid,
  output logic [5:0]   beat_slot,
  input  logic [3:0]   lane_credit,
  input  logic         beat_retired,
  output logic [6:0]   inside_count,

  // Bypass path
  output logic         bypass_valid,
  input  logic         bypass_ready,
  input  logic [3:0]   bypass_ready_word
);

  localparam int CREDIT_WIDTH = $clog2(LANE_CREDITS + 1);
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_START = CREDIT_WIDTH'(LANE_CREDITS);

  // Capture the pins
  logic         pin_valid;
  logic         pin_ready;
  logic [255:0] pin_data;
  logic [31:0]  pin_keep;
  logic         pin_last;
  logic         pin_user;

  always_ff @(posedge clk) begin
    pin_valid <= s_axis_tvalid;
    pin_data <= s_axis_tdata;
    pin_keep <= s_axis_tkeep;
    pin_last <= s_axis_tlast;
    pin_user <= s_axis_tuser;
  end

  // Remember the ready that went with the captured beat
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= s_axis_tready;
    end
  end

  // Mark rows with all eight keep bits
  logic       arrival_valid;
  logic [3:0] arrival_rows;

  assign arrival_valid = pin_valid && pin_ready;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      arrival_rows[row] = &pin_keep[8*row +: 8];
    end
  end

  // Skid entries
  logic [255:0] skid_data [2];
  logic [3:0]   skid_rows [2];
  logic         skid_last [2];
  logic         skid_user [2];
  logic [1:0]   skid_count;
  logic         read_pointer;
  logic         write_pointer;

  // Select the oldest beat
  logic         head_valid;
  logic [255:0] head_data;
  logic [3:0]   head_rows;
  logic         head_last;
  logic         head_user;
  logic         skid_empty;

  assign skid_empty = (skid_count == 2'd0);
  assign head_valid = !skid_empty || arrival_valid;
  assign head_data = skid_empty ? pin_data : skid_data[read_pointer];
  assign head_rows = skid_empty ? arrival_rows : skid_rows[read_pointer];
  assign head_last = skid_empty ? pin_last : skid_last[read_pointer];
  assign head_user = skid_empty ? pin_user : skid_user[read_pointer];

  // Track packets
  logic packet_open;
  logic packet_config;
  logic head_config;

  assign head_config = packet_open ? packet_config : head_user;

  // Place a BIST start in the stream: the beats in the ingress when the start is taken, and the
  // rest of a configuration packet open at that point, go ahead of it; later beats wait for it
  logic       request_previous;
  logic       mark_new;
  logic       ahead_open;
  logic [1:0] skid_ahead;
  logic       arrival_ahead;
  logic       head_ahead;
  logic       head_blocked;
  logic       arrival_open;
  logic       arrival_config;
  logic       arrival_config_open;

  assign mark_new = start_request && !request_previous;
  assign arrival_ahead = mark_new || ahead_open;
  assign head_ahead = mark_new || (skid_empty ? ahead_open : skid_ahead[read_pointer]);
  assign head_blocked = start_request && !head_ahead;
  assign start_due = start_request && !mark_new && !ahead_open && (skid_empty || !skid_ahead[read_pointer]);
  assign arrival_config_open = arrival_valid ? (!pin_last && (arrival_open ? arrival_config : pin_user))
                                             : (arrival_open && arrival_config);

  // Check table space and lane credits
  logic [CREDIT_WIDTH-1:0] credit [4];
  logic [3:0]              credit_available;
  logic                    table_space;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      credit_available[lane] = (credit[lane] != '0) || !head_rows[lane];
    end
  end

  assign table_space = !inside_count[6];

  // Choose the destination of the head beat
  logic data_head;
  logic issue_table;
  logic issue_bypass;
  logic pop;

  assign data_head = head_valid && !head_config && !hold && !head_blocked;
  assign issue_table = data_head && use_table && table_space && (&credit_available);
  assign issue_bypass = data_head && !use_table && (!bypass_valid || bypass_ready);

  assign config_valid = head_valid && head_config && !head_blocked;
  assign config_header = !packet_open;
  assign config_last = head_last;
  assign config_data = head_data;
  assign config_rows = head_rows;

  assign pop = issue_table || issue_bypass || (config_valid && config_ready);

  // Update the skid entries
  logic       arrival_to_skid;
  logic       skid_pop;
  logic [1:0] skid_count_next;

  assign arrival_to_skid = arrival_valid && !(pop && skid_empty);
  assign skid_pop = pop && !skid_empty;
  assign skid_count_next = skid_count + {1'b0, arrival_to_skid} - {1'b0, skid_pop};

  // Write each captured beat into the free entry even if it leaves at once, to keep the issue decision off the wide enables
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      skid_data[write_pointer] <= pin_data;
      skid_rows[write_pointer] <= arrival_rows;
      skid_last[write_pointer] <= pin_last;
      skid_user[write_pointer] <= pin_user;
    end
  end

  // Tag each buffered beat that goes ahead of a waiting start
  always_ff @(posedge clk) begin
    if (mark_new) begin
      skid_ahead <= 2'b11;
    end
    if (arrival_valid) begin
      skid_ahead[write_pointer] <= arrival_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_previous <= 1'b0;
      ahead_open <= 1'b0;
      arrival_open <= 1'b0;
      arrival_config <= 1'b0;
    end else begin
      request_previous <= start_request;
      ahead_open <= start_request && arrival_ahead && arrival_config_open;
      if (arrival_valid) begin
        arrival_open <= !pin_last;
        arrival_config <= arrival_open ? arrival_config : pin_user;
      end
    end
  end

  // Raise ready only when the skid holds every beat that can still arrive
  logic awake;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      awake <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      read_pointer <= read_pointer ^ skid_pop;
      write_pointer <= write_pointer ^ arrival_to_skid;
      awake <= 1'b1;
      s_axis_tready <= awake && ((skid_count_next == 2'd0) || (skid_count_next == 2'd1 && !s_axis_tready));
    end
  end

  // Follow packet boundaries
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      packet_config <= 1'b0;
    end else if (pop) begin
      packet_open <= !head_last;
      packet_config <= head_config;
    end
  end

  // Reload the issue register whenever no bypass beat waits in it
  logic issue_waiting;

  assign issue_waiting = bypass_valid && !bypass_ready;

  always_ff @(posedge clk) begin
    if (!issue_waiting) begin
      beat_rows <= head_rows;
      beat_last <= head_last;
    end
  end

  // Keep one copy of the bypass valid per data word, each loaded like the original
  logic [3:0] bypass_valid_word;

  for (genvar word = 0; word < 4; word++) begin : g_word
    always_ff @(posedge clk) begin
      if (!(bypass_valid_word[word] && !bypass_ready_word[word])) begin
        beat_data[64*word +: 64] <= head_data[64*word +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      beat_valid <= issue_table;
      if (issue_bypass) begin
        bypass_valid <= 1'b1;
      end else if (bypass_ready) begin
        bypass_valid <= 1'b0;
      end
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_valid_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        bypass_valid_word[word] <= 1'b0;
      end else if (issue_bypass) begin
        bypass_valid_word[word] <= 1'b1;
      end else if (bypass_ready) begin
        bypass_valid_word[word] <= 1'b0;
      end
    end
  end

  // Number beats and count credits, cleared with the table
  logic [5:0] slot_next;

  always_ff @(posedge clk) begin
    if (rst || table_reset) begin
      slot_next <= '0;
      beat_slot <= '0;
      inside_count <= '0;
    end else begin
      if (issue_table) begin
        beat_slot <= slot_next;
        slot_next <= slot_next + 6'd1;
      end
      inside_count <= inside_count + {6'd0, issue_table} - {6'd0, beat_retired};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst || table_reset) begin
        credit[lane] <= CREDIT_START;
      end else begin
        credit[lane] <= credit[lane] + CREDIT_WIDTH'(lane_credit[lane])
                      - CREDIT_WIDTH'(issue_table && head_rows[lane]);
      end
    end
  end

endmodule
