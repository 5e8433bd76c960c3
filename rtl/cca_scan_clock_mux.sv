// Scan clock mux: scan_clk in scan mode, the functional clock otherwise
module cca_scan_clock_mux (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  INVx2_ASAP7_75t_R u_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_func),
    .A2(scan_mode_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk_out)
  );

endmodule
