// BIST fail flags against the TAP's synchronized done
module bist_flags_check (
  input logic        clk,
  input logic        core_rst_n,
  input logic [11:0] fail,
  input logic        done_synced
);

  logic        armed = 1'b0;
  logic [11:0] fail_before;
  logic        done_before;
  int unsigned changes = 0;

  // Compare the flags that each edge leaves with those of the edge before, and read done as that
  // edge saw it. The check arms at the first edge with core_rst_n at 1, because until then the
  // flags and the synchronizer hold power-on values.
  always @(posedge clk) begin
    if (armed && fail !== fail_before) begin
      changes = changes + 1;
      if (done_before !== 1'b0) begin
        $error("bist flags: the fail flags changed from %h to %h at an edge where the TAP's synchronized done was %b",
          fail_before, fail, done_before);
      end
    end
    fail_before = fail;
    done_before = done_synced;
    if (core_rst_n) begin
      armed = 1'b1;
    end
  end

  final begin
    $display("bist flags: %0d changes of the fail flags, checked against the TAP's synchronized done", changes);
  end

endmodule

bind inlist_filter bist_flags_check u_bist_flags_check (
  .clk         (core_clk),
  .core_rst_n  (core_rst_n),
  .fail        (u_bist_control.fail),
  .done_synced (u_tap_register.done_synced)
);
