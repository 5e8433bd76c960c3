// Carry-save tree from ROWS operands to a sum and a carry word, all modulo 2^WIDTH
module cca_radio_compress #(
  parameter int ROWS = 8,
  parameter int WIDTH = 18
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFT = ROWS - 3 * GROUPS;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

  if (ROWS == 1) begin : g_one
    assign sum = rows;
    assign carry = '0;
  end else if (ROWS == 2) begin : g_two
    assign sum = rows[WIDTH-1:0];
    assign carry = rows[2*WIDTH-1:WIDTH];
  end else begin : g_reduce
    logic [NEXT_ROWS*WIDTH-1:0] reduced;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      cca_radio_csa #(.WIDTH(WIDTH)) u_csa (
        .a(rows[(3*g)*WIDTH +: WIDTH]),
        .b(rows[(3*g+1)*WIDTH +: WIDTH]),
        .c(rows[(3*g+2)*WIDTH +: WIDTH]),
        .sum(reduced[(2*g)*WIDTH +: WIDTH]),
        .carry(reduced[(2*g+1)*WIDTH +: WIDTH])
      );
    end

    if (LEFT > 0) begin : g_left
      assign reduced[NEXT_ROWS*WIDTH-1:2*GROUPS*WIDTH] = rows[ROWS*WIDTH-1:3*GROUPS*WIDTH];
    end

    cca_radio_compress #(
      .ROWS(NEXT_ROWS),
      .WIDTH(WIDTH)
    ) u_next (
      .rows(reduced),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
