// Clock-mode register and switch sequence in cfg_clk. A write for the source
// in use answers at once, a write for a clock that is not running is refused
// with an error, and any other write moves the select and answers only when
// the mux reports the new source. The flops are reset by por_n alone, so
// rst_n and cfg_rst_n never change the source.
module cca_clock_ctrl_switch (
  input  logic cfg_clk,
  input  logic por_n,
  input  logic mode_write,
  input  logic mode_write_fast,
  input  logic fast_on,
  input  logic eco_on,
  input  logic fast_running,
  input  logic eco_running,
  output logic select_fast,
  output logic mode_done,
  output logic mode_error,
  output logic switching,
  output logic refused
);

  logic arrived;
  logic target_running;

  assign arrived = select_fast ? (fast_on && !eco_on) : (eco_on && !fast_on);
  assign target_running = mode_write_fast ? fast_running : eco_running;

  always_ff @(posedge cfg_clk or negedge por_n) begin
    if (!por_n) begin
      select_fast <= 1'b0;
      switching <= 1'b0;
      refused <= 1'b0;
      mode_done <= 1'b0;
      mode_error <= 1'b0;
    end else begin
      mode_done <= 1'b0;
      mode_error <= 1'b0;
      if (switching) begin
        if (arrived) begin
          switching <= 1'b0;
          refused <= 1'b0;
          mode_done <= 1'b1;
        end
      end else if (mode_write) begin
        if (mode_write_fast == fast_on) begin
          mode_done <= 1'b1;
        end else if (!target_running) begin
          refused <= 1'b1;
          mode_done <= 1'b1;
          mode_error <= 1'b1;
        end else begin
          select_fast <= mode_write_fast;
          switching <= 1'b1;
        end
      end
    end
  end

endmodule
