// BIST test-data register
module tap_register (
  input  logic        tck,
  input  logic        tap_reset,
  input  logic        tap_sel,
  input  logic        tap_capture,
  input  logic        tap_shift,
  input  logic        tap_update,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  input  logic        table_powered,
  output logic        done_synced,
  output logic        start
);

  // Bring done and the power state into tck
  logic powered_synced;

  sync_2ff #(
    .WIDTH(2)
  ) u_status_sync (
    .clk     (tck),
    .data_in ({table_powered, bist_done}),
    .data_out({powered_synced, done_synced})
  );

  // Sample the fail flags only while done is settled, because they change only while this
  // register's synchronized done is 0
  logic [11:0] fail_sampled;
  assign fail_sampled = done_synced ? bist_fail : '1;

  // Capture value
  logic [15:0] capture_value;
  assign capture_value = {start, powered_synced, fail_sampled, |fail_sampled, done_synced};

  // Capture and shift stage
  logic [15:0] shift_stage;

  always_ff @(posedge tck) begin
    if (tap_reset) begin
      shift_stage <= '0;
    end else if (tap_sel && tap_capture) begin
      shift_stage <= capture_value;
    end else if (tap_sel && tap_shift) begin
      shift_stage <= {tap_tdi, shift_stage[15:1]};
    end
  end

  assign tap_tdo = shift_stage[0];

  // Update stage
  always_ff @(negedge tck) begin
    if (tap_reset || !tap_sel) begin
      start <= 1'b0;
    end else if (tap_update) begin
      start <= shift_stage[0];
    end
  end

endmodule
