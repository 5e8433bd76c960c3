// Coded bit k of the L-SIG (encoder order) to the transform address of its
// subcarrier: BPSK interleaving with 48 coded bits, then base-4 digit reversal
module cca_engine_deinterleave (
  input  logic [5:0] coded_bit,
  output logic [5:0] address
);

  logic [5:0] position;
  logic [5:0] carrier;

  // data subcarrier index i = 3 (k mod 16) + k / 16
  assign position = {coded_bit[3:0], 1'b0} + {2'b00, coded_bit[3:0]} + {4'd0, coded_bit[5:4]};

  // subcarriers -26 to 26 without 0 and the pilots, as a bin modulo 64
  always_comb begin
    if (position < 6'd5) begin
      carrier = position + 6'd38;
    end else if (position < 6'd18) begin
      carrier = position + 6'd39;
    end else if (position < 6'd24) begin
      carrier = position + 6'd40;
    end else if (position < 6'd30) begin
      carrier = position - 6'd23;
    end else if (position < 6'd43) begin
      carrier = position - 6'd22;
    end else begin
      carrier = position - 6'd21;
    end
  end

  assign address = {carrier[1:0], carrier[3:2], carrier[5:4]};

endmodule
