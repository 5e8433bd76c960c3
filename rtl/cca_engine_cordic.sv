// Iterative CORDIC on 16 bits, a set-up pass and 12 steps, used by the offset
// estimate, the sample derotation and the pilot phase. Vectoring returns the
// angle of (x, y) in 1/65536 turns, and rotation turns (x, y) by -z. Both keep
// the CORDIC gain. A pass is split over two register stages (operand select,
// then the three adds), so two operations run interleaved, one in each stage,
// and each takes 26 cycles. The set-up pass turns by 180 degrees when needed
// so that the steps converge.
module cca_engine_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               start,
  input  logic               rotate,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  input  logic        [15:0] z_in,
  output logic               ready,
  output logic               done,
  output logic signed [15:0] x_out,
  output logic signed [15:0] y_out,
  output logic        [15:0] z_out
);

  // operation state between the adds and the operand select
  logic signed [15:0] x;
  logic signed [15:0] y;
  logic [15:0] z;
  logic active;
  logic setup;
  logic mode_rotate;
  logic [3:0] iteration;

  // operands between the operand select and the adds
  logic [15:0] x_a;
  logic [15:0] x_b;
  logic x_carry;
  logic [15:0] y_a;
  logic [15:0] y_b;
  logic y_carry;
  logic [15:0] z_a;
  logic [15:0] z_b;
  logic z_carry;
  logic operand_active;
  logic operand_rotate;
  logic operand_last;
  logic [3:0] operand_next;

  logic [15:0] angle;
  logic signed [15:0] x_shifted;
  logic signed [15:0] y_shifted;
  logic direction_up;
  logic [15:0] z_negated;
  logic turn_back;
  logic [15:0] x_next;
  logic [15:0] y_next;
  logic [15:0] z_next;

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

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // the direction of a step is the sign that the pass before produced
  assign direction_up = mode_rotate ? ~z[15] : y[15];

  // set-up: rotation by -z turns back when -z is beyond +-90 degrees,
  // vectoring when x is negative
  assign z_negated = -z;
  assign turn_back = mode_rotate ? (z_negated[15] != z_negated[14]) : x[15];

  // operand select: x -+ y >> i, y +- x >> i, z -+ angle, with subtraction as
  // inversion and carry in, and the set-up's negation as 0 + ~v + 1
  always_ff @(posedge clk) begin
    if (setup) begin
      x_a <= turn_back ? 16'd0 : x;
      x_b <= turn_back ? ~x : 16'd0;
      x_carry <= turn_back;
      y_a <= turn_back ? 16'd0 : y;
      y_b <= turn_back ? ~y : 16'd0;
      y_carry <= turn_back;
      if (mode_rotate) begin
        z_a <= {z_negated[15] ^ turn_back, z_negated[14:0]};
      end else begin
        z_a <= turn_back ? 16'd32768 : 16'd0;
      end
      z_b <= 16'd0;
      z_carry <= 1'b0;
    end else begin
      x_a <= x;
      x_b <= direction_up ? ~y_shifted : y_shifted;
      x_carry <= direction_up;
      y_a <= y;
      y_b <= direction_up ? x_shifted : ~x_shifted;
      y_carry <= !direction_up;
      z_a <= z;
      z_b <= direction_up ? ~angle : angle;
      z_carry <= direction_up;
    end
    operand_rotate <= mode_rotate;
    operand_next <= setup ? 4'd0 : iteration + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      operand_active <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_active <= active;
      operand_last <= !setup && (iteration == 4'd11);
    end
  end

  cca_engine_prefix_add #(.WIDTH(16)) u_x_add (
    .a(x_a),
    .b(x_b),
    .carry_in(x_carry),
    .sum(x_next)
  );

  cca_engine_prefix_add #(.WIDTH(16)) u_y_add (
    .a(y_a),
    .b(y_b),
    .carry_in(y_carry),
    .sum(y_next)
  );

  cca_engine_prefix_add #(.WIDTH(16)) u_z_add (
    .a(z_a),
    .b(z_b),
    .carry_in(z_carry),
    .sum(z_next)
  );

  // A start takes the stage whose operation has just left the adds, so it is
  // accepted only when that one is idle.
  assign ready = !operand_active;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active <= 1'b0;
      setup <= 1'b0;
      done <= 1'b0;
    end else if (start && ready) begin
      active <= 1'b1;
      setup <= 1'b1;
      done <= 1'b0;
    end else begin
      active <= operand_active && !operand_last;
      setup <= 1'b0;
      done <= operand_active && operand_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start && ready) begin
      x <= x_in;
      y <= y_in;
      z <= z_in;
      mode_rotate <= rotate;
      iteration <= 4'd0;
    end else begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
      mode_rotate <= operand_rotate;
      iteration <= operand_next;
    end
  end

  assign x_out = x;
  assign y_out = y;
  assign z_out = z;

endmodule
