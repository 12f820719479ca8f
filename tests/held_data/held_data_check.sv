// Held-data check of the loader's hash matrices and first constant
//
// The implementation constraints give the paths from the hash matrices and the first-constant
// register c0 into the lanes' request registers two cycles (constraints/held_data.sdc). That holds
// only if no lane takes a request, which captures both hashes and the c0 comparison, in the cycle
// after a matrix bit or a c0 bit changed. scripts/held_data_check builds the testbench with this
// file, whose bind puts the check into the table domain of the RTL, and runs every bench run: the
// check fails a run with $error when a lane takes a request fewer than CYCLES rising edges after
// the last edge that changed a matrix bit or a c0 bit. The plusarg +held_data_cycles=N sets another
// bound, which shows the check failing when N is above the smallest distance that a run reaches.
// The testbench itself stays outside the design, as sign-off's design check requires, so the bind
// lives here.
module held_data_check #(
  parameter int CYCLES = 2
) (
  input  logic         clk,
  input  logic [639:0] matrix0,
  input  logic [639:0] matrix1,
  input  logic [63:0]  c0,
  input  logic [3:0]   take
);

  int unsigned cycles;
  logic [1343:0] previous;
  // Rising edges since the last edge that changed a matrix bit or a c0 bit
  int unsigned since_change;
  int unsigned closest;
  int unsigned takes;

  initial begin
    if (!$value$plusargs("held_data_cycles=%d", cycles)) begin
      cycles = CYCLES;
    end
    since_change = 32'hffff;
    closest = 32'hffff;
    takes = 0;
  end

  // Sample between edges: the matrices and c0 as the last edge left them, and the take that the next
  // edge captures
  always @(negedge clk) begin
    if ({c0, matrix1, matrix0} !== previous) begin
      since_change = 0;
    end else if (since_change < 32'hffff) begin
      since_change = since_change + 1;
    end
    previous = {c0, matrix1, matrix0};
    if (|take) begin
      takes = takes + 1;
      if (since_change + 1 < closest) begin
        closest = since_change + 1;
      end
      if (since_change + 1 < cycles) begin
        $error("held data: a lane takes a request %0d edge(s) after a hash matrix or c0 changed, below the bound of %0d",
          since_change + 1, cycles);
      end
    end
  end

  final begin
    $display("held data: %0d lane requests, the closest %0d edge(s) after a hash matrix or c0 change (bound %0d)",
      takes, closest, cycles);
  end

endmodule

bind table_domain held_data_check u_held_data_check (
  .clk     (clk),
  .matrix0 (matrix0),
  .matrix1 (matrix1),
  .c0      (c0),
  .take    ({g_lane[3].u_lane_frontend.pop, g_lane[2].u_lane_frontend.pop,
             g_lane[1].u_lane_frontend.pop, g_lane[0].u_lane_frontend.pop})
);
