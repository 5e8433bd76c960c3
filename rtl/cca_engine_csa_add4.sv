// Four 27-bit words and a constant reduced to a save and a carry word
module cca_engine_csa_add4 (
  input  logic [26:0] a,
  input  logic [26:0] b,
  input  logic [26:0] c,
  input  logic [26:0] d,
  input  logic [26:0] constant,
  output logic [26:0] save,
  output logic [26:0] carry
);

  logic [26:0] sum1;
  logic [26:0] carry1;
  logic [26:0] sum2;
  logic [26:0] carry2;

  // a + b + c
  assign sum1 = a ^ b ^ c;
  assign carry1 = ((a & b) | (a & c) | (b & c)) << 1;

  // + d
  assign sum2 = sum1 ^ carry1 ^ d;
  assign carry2 = ((sum1 & carry1) | (sum1 & d) | (carry1 & d)) << 1;

  // + constant
  assign save = sum2 ^ carry2 ^ constant;
  assign carry = ((sum2 & carry2) | (sum2 & constant) | (carry2 & constant)) << 1;

endmodule
