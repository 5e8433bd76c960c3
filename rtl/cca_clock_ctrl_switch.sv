// Clock-mode register and switch sequence in cfg_clk. A request for the source
// in use answers at once, one for a clock that is not running is refused with
// an error, and any other request moves the select and answers only when the
// mux reports the new source and the old side has seen the handover. If the
// old side reclaims the clock instead, the select is moved back and the
// request is refused once the old side has seen that. The request is a level
// that the slave holds until it sees mode_done, so a request is taken again
// after por_n has cut its switch, and not in the cycle of its own answer. The
// flops are reset by por_n alone, so rst_n and cfg_rst_n never change the
// source.
module cca_clock_ctrl_switch (
  input  logic cfg_clk,
  input  logic por_n,
  input  logic mode_request,
  input  logic mode_write_fast,
  input  logic fast_on,
  input  logic eco_on,
  input  logic fast_running,
  input  logic eco_running,
  input  logic fast_owner,
  input  logic eco_owner,
  input  logic fast_reclaim,
  input  logic eco_reclaim,
  output logic select_fast,
  output logic mode_done,
  output logic mode_error,
  output logic switching,
  output logic refused
);

  logic arrived;
  logic target_running;
  logic old_owner;
  logic old_reclaim;
  logic own_reclaim;
  logic reverting;

  // During a switch the select names the new side, and while reverting the old one.
  assign arrived = select_fast ? (fast_on && !eco_on) : (eco_on && !fast_on);
  assign old_owner = select_fast ? eco_owner : fast_owner;
  assign old_reclaim = select_fast ? eco_reclaim : fast_reclaim;
  assign own_reclaim = select_fast ? fast_reclaim : eco_reclaim;
  assign target_running = mode_write_fast ? fast_running : eco_running;

  always_ff @(posedge cfg_clk or negedge por_n) begin
    if (!por_n) begin
      select_fast <= 1'b0;
      switching <= 1'b0;
      reverting <= 1'b0;
      refused <= 1'b0;
      mode_done <= 1'b0;
      mode_error <= 1'b0;
    end else begin
      mode_done <= 1'b0;
      mode_error <= 1'b0;
      if (reverting) begin
        if (arrived && !own_reclaim) begin
          switching <= 1'b0;
          reverting <= 1'b0;
          refused <= 1'b1;
          mode_done <= 1'b1;
          mode_error <= 1'b1;
        end
      end else if (switching) begin
        if (old_reclaim) begin
          select_fast <= !select_fast;
          reverting <= 1'b1;
        end else if (arrived && !old_owner) begin
          switching <= 1'b0;
          refused <= 1'b0;
          mode_done <= 1'b1;
        end
      end else if (mode_request && !mode_done) begin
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
