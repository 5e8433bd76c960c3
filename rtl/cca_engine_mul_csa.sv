// Signed 15 x 11 product in carry-save form: eleven partial-product rows and
// a constant reduced by five levels of 3:2 compressors. save + carry equals
// the product modulo 2^27.
module cca_engine_mul_csa (
  input  logic [14:0] data,
  input  logic [10:0] coef,
  output logic [26:0] save,
  output logic [26:0] carry
);

  // Each row is 15 bits wide instead of sign-extended to 27: the row's sign
  // bit goes in inverted (the negative-weight row has its other bits
  // inverted), and the constant carries the correction of all rows,
  // -(2^14 + ... + 2^23) - 2^24 + 2^10 modulo 2^27.
  localparam logic [26:0] CORRECTION = 27'h6004400;

  logic [14:0] partial [11];
  logic [26:0] row [12];

  for (genvar j = 0; j < 11; j++) begin : g_row
    assign partial[j] = coef[j] ? data : 15'd0;
  end

  for (genvar j = 0; j < 10; j++) begin : g_place
    assign row[j] = 27'({~partial[j][14], partial[j][13:0]}) << j;
  end
  assign row[10] = 27'({partial[10][14], ~partial[10][13:0]}) << 10;
  assign row[11] = CORRECTION;

  function automatic logic [53:0] compress(input logic [26:0] x, input logic [26:0] y, input logic [26:0] z);
    logic [26:0] sum_word;
    logic [26:0] carry_word;
    sum_word = x ^ y ^ z;
    carry_word = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum_word, carry_word};
  endfunction

  // 12 rows to 8, 6, 4, 3 and 2
  logic [26:0] level1 [8];
  logic [26:0] level2 [6];
  logic [26:0] level3 [4];
  logic [26:0] level4 [3];

  assign {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
  assign {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
  assign {level1[4], level1[5]} = compress(row[6], row[7], row[8]);
  assign {level1[6], level1[7]} = compress(row[9], row[10], row[11]);

  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[2], level3[3]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {save, carry} = compress(level4[0], level4[1], level4[2]);

endmodule
