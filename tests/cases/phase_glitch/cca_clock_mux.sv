// Glitch-free clock mux leaf cells: one ICG per source and an OR.
// The handshake that drives the enables is in cca_clock_ctrl.
module cca_clock_mux (
  input  logic clk_fast,
  input  logic clk_eco,
  input  logic enable_fast,
  input  logic enable_eco,
  output logic clk_out
);

  logic gated_fast;
  logic gated_eco;
  logic clk_or;
  logic glitch = 1'b0;

`ifdef CCA_FORCE_GLITCH
  // scratch fault: a 200 ps pulse in a low phase of core_clk, 1.5 us in
  initial begin
    #(1500.0);
    @(negedge clk_or);
    #(0.2);
    glitch = 1'b1;
    #(0.2);
    glitch = 1'b0;
  end
`endif

  ICGx1_ASAP7_75t_R u_icg_fast (
    .CLK(clk_fast),
    .ENA(enable_fast),
    .SE(1'b0),
    .GCLK(gated_fast)
  );

  ICGx1_ASAP7_75t_R u_icg_eco (
    .CLK(clk_eco),
    .ENA(enable_eco),
    .SE(1'b0),
    .GCLK(gated_eco)
  );

  OR2x2_ASAP7_75t_R u_or (
    .A(gated_fast),
    .B(gated_eco),
    .Y(clk_or)
  );



  assign clk_out = clk_or | glitch;

endmodule
