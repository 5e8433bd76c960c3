// 0.1 us and 1 us ticks, divided from core_clk by the source that the mux reports
module cca_timers_tick (
  input  logic clk,
  input  logic rst_n,
  input  logic source_fast,
  output logic tick_100ns,
  output logic tick_us
);

  logic [6:0] cycle_count;
  logic [3:0] tenth_count;
  logic [6:0] cycle_last;
  logic       cycle_wrap;

  // 112 cycles of 1,120 MHz or 56 of 560 MHz
  assign cycle_last = source_fast ? 7'd111 : 7'd55;
  assign cycle_wrap = (cycle_count >= cycle_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 7'd0;
      tenth_count <= 4'd0;
      tick_100ns <= 1'b0;
      tick_us <= 1'b0;
    end else begin
      tick_100ns <= cycle_wrap;
      tick_us <= cycle_wrap && (tenth_count == 4'd9);
      if (cycle_wrap) begin
        cycle_count <= 7'd0;
        tenth_count <= (tenth_count == 4'd9) ? 4'd0 : tenth_count + 4'd1;
      end else begin
        cycle_count <= cycle_count + 7'd1;
      end
    end
  end

endmodule
