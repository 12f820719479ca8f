// Gate of scan chain ends: each output is 0 while scan_mode is 0. It gates the always-on chain
// ends (u_scan_gate, scan_out[23:18]) and the switched domain's chain ends 0 to 17 in the left
// pocket (u_iso_scan, scan_out[17:0]).
module scan_gate #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             scan_mode,
  output logic [WIDTH-1:0] data_out
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_gate
    AND2x2_ASAP7_75t_R u_gate (
      .A(data_in[index]),
      .B(scan_mode),
      .Y(data_out[index])
    );
  end

endmodule
