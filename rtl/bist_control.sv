// Memory BIST control
module bist_control (
  input  logic        clk,
  input  logic        rst,

  // Start bit from the test-data register
  input  logic        start_level,

  // Run handshake with the decoder and the table
  output logic        request,
  input  logic        bist_start,
  output logic        running,
  input  logic        power_fault,
  input  logic        table_done,
  input  logic [11:0] table_fail,

  // Result registers, and done as the test-data register sees it on tck
  output logic        done,
  output logic [11:0] fail,
  input  logic        done_seen
);

  // Bring the start bit into core_clk
  logic start_synced;

  sync_2ff #(
    .WIDTH(1)
  ) u_start_sync (
    .clk     (clk),
    .data_in (start_level),
    .data_out(start_synced)
  );

  // Detect a rising edge with a register that resets to 1, because a bit held across a reset must start nothing
  logic start_previous;
  logic start_edge;

  assign start_edge = start_synced && !start_previous;

  // Detect the end of a run
  logic seen_low;
  logic run_end;
  logic run_lost;

  assign run_end = running && seen_low && table_done;
  assign run_lost = power_fault && (running || bist_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_previous <= 1'b1;
      request <= 1'b0;
      running <= 1'b0;
      seen_low <= 1'b0;
    end else begin
      start_previous <= start_synced;

      if (start_edge) begin
        request <= 1'b1;
      end else if (bist_start) begin
        request <= 1'b0;
      end

      if (run_lost) begin
        running <= 1'b0;
      end else if (bist_start) begin
        running <= 1'b1;
      end else if (run_end) begin
        running <= 1'b0;
      end

      if (bist_start) begin
        seen_low <= 1'b0;
      end else if (running && !table_done) begin
        seen_low <= 1'b1;
      end
    end
  end

  // Bring the test-data register's synchronized done back into core_clk
  logic seen_synced;

  sync_2ff #(
    .WIDTH(1)
  ) u_seen_sync (
    .clk     (clk),
    .data_in (done_seen),
    .data_out(seen_synced)
  );

  // Post a result only after done has been 0 for 64 cycles, over three tck periods, and the
  // test-data register is seen holding it at 0. The fail flags then never change while a capture
  // can take them with done at 1, also at a reset right after a run.
  logic [6:0] low_cycles;
  logic       post_allowed;

  assign post_allowed = !done && low_cycles[6] && !seen_synced;

  always_ff @(posedge clk) begin
    if (rst || done) begin
      low_cycles <= '0;
    end else if (!low_cycles[6]) begin
      low_cycles <= low_cycles + 7'd1;
    end
  end

  // Hold a result until it can be posted, and keep done low while another start waits
  logic        result_waiting;
  logic [11:0] result_fail;
  logic        result_new;
  logic [11:0] result_next;
  logic        start_waiting;
  logic        post;

  assign result_new = run_lost || run_end;
  assign result_next = run_lost ? '1 : table_fail;
  assign start_waiting = request || (running && !result_new);
  assign post = (result_new || result_waiting) && !start_waiting && !start_edge && post_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_waiting <= 1'b1;
      result_fail <= '1;
    end else if (post) begin
      result_waiting <= 1'b0;
    end else if (result_new) begin
      result_waiting <= 1'b1;
      result_fail <= result_next;
    end
  end

  // Reset lowers done and leaves the flags, which take the reset value when it is posted
  always_ff @(posedge clk) begin
    if (rst || start_edge) begin
      done <= 1'b0;
    end else if (post) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && post) begin
      fail <= result_new ? result_next : result_fail;
    end
  end

endmodule
