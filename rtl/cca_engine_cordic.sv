// Iterative CORDIC on 16 bits, a set-up cycle and 12 steps, used by the
// offset estimate, the sample derotation and the pilot phase. Vectoring
// returns the angle of (x, y) in 1/65536 turns, and rotation turns (x, y) by
// -z. The set-up cycle turns by 180 degrees when needed so that the steps
// converge. Both keep the CORDIC gain.
module cca_engine_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               rotate,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  input  logic        [15:0] z_in,
  output logic               busy,
  output logic               done,
  output logic signed [15:0] x_out,
  output logic signed [15:0] y_out,
  output logic        [15:0] z_out
);

  logic signed [15:0] x;
  logic signed [15:0] y;
  logic [15:0] z;
  logic mode_rotate;
  logic setup;
  logic [3:0] iteration;
  logic [11:0] step_select;
  logic signed [15:0] x_shifted;
  logic signed [15:0] y_shifted;
  logic [15:0] angle;
  logic direction_up;
  logic [15:0] x_next;
  logic [15:0] y_next;
  logic [15:0] z_next;
  logic [15:0] z_negated;
  logic turn_back;

  // arctangent of 2^-i
  always_comb begin
    case (iteration)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      default: angle = 16'd5;
    endcase
  end

  // the shifts select with a one-hot copy of the step, an AND-OR per bit
  always_comb begin
    x_shifted = 16'd0;
    y_shifted = 16'd0;
    for (int i = 0; i < 12; i++) begin
      x_shifted = x_shifted | ({16{step_select[i]}} & 16'(x >>> i));
      y_shifted = y_shifted | ({16{step_select[i]}} & 16'(y >>> i));
    end
  end

  // set-up: rotation by -z turns back when -z is beyond +-90 degrees,
  // vectoring when x is negative
  assign z_negated = -z;
  assign turn_back = mode_rotate ? (z_negated[15] != z_negated[14]) : x[15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      setup <= 1'b0;
      iteration <= 4'd0;
      step_select <= 12'd1;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        setup <= 1'b1;
        iteration <= 4'd0;
        step_select <= 12'd1;
      end else if (setup) begin
        setup <= 1'b0;
      end else if (busy) begin
        iteration <= iteration + 4'd1;
        step_select <= {step_select[10:0], 1'b0};
        if (iteration == 4'd11) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // the direction of each step is the sign that the step before produced
  always_ff @(posedge clk) begin
    if (start) begin
      mode_rotate <= rotate;
      x <= x_in;
      y <= y_in;
      z <= z_in;
    end else if (setup) begin
      x <= turn_back ? -x : x;
      y <= turn_back ? -y : y;
      if (mode_rotate) begin
        z <= {z_negated[15] ^ turn_back, z_negated[14:0]};
        direction_up <= ~(z_negated[15] ^ turn_back);
      end else begin
        z <= turn_back ? 16'd32768 : 16'd0;
        direction_up <= turn_back ? (!y[15] && (y != 16'sd0)) : y[15];
      end
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
      direction_up <= mode_rotate ? ~z_next[15] : y_next[15];
    end
  end

  // x -+ y >> i, y +- x >> i, z -+ angle, subtraction as inversion and carry in
  cca_engine_prefix_add #(.WIDTH(16)) u_x_add (
    .a(x),
    .b(direction_up ? ~y_shifted : y_shifted),
    .carry_in(direction_up),
    .sum(x_next)
  );

  cca_engine_prefix_add #(.WIDTH(16)) u_y_add (
    .a(y),
    .b(direction_up ? x_shifted : ~x_shifted),
    .carry_in(!direction_up),
    .sum(y_next)
  );

  cca_engine_prefix_add #(.WIDTH(16)) u_z_add (
    .a(z),
    .b(direction_up ? ~angle : angle),
    .carry_in(direction_up),
    .sum(z_next)
  );

  assign x_out = x;
  assign y_out = y;
  assign z_out = z;

endmodule
