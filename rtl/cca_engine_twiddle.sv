// W64^e = exp(-j 2 pi e / 64) in 11 bits, 512 standing for 1.0
module cca_engine_twiddle (
  input  logic [5:0]  exponent,
  output logic [10:0] coef_re,
  output logic [10:0] coef_im
);

  logic [10:0] cosine;
  logic [10:0] sine;

  // first quadrant
  always_comb begin
    case (exponent[3:0])
      4'd0: cosine = 11'd512;
      4'd1: cosine = 11'd510;
      4'd2: cosine = 11'd502;
      4'd3: cosine = 11'd490;
      4'd4: cosine = 11'd473;
      4'd5: cosine = 11'd452;
      4'd6: cosine = 11'd426;
      4'd7: cosine = 11'd396;
      4'd8: cosine = 11'd362;
      4'd9: cosine = 11'd325;
      4'd10: cosine = 11'd284;
      4'd11: cosine = 11'd241;
      4'd12: cosine = 11'd196;
      4'd13: cosine = 11'd149;
      4'd14: cosine = 11'd100;
      default: cosine = 11'd50;
    endcase
  end

  always_comb begin
    case (exponent[3:0])
      4'd0: sine = 11'd0;
      4'd1: sine = 11'd50;
      4'd2: sine = 11'd100;
      4'd3: sine = 11'd149;
      4'd4: sine = 11'd196;
      4'd5: sine = 11'd241;
      4'd6: sine = 11'd284;
      4'd7: sine = 11'd325;
      4'd8: sine = 11'd362;
      4'd9: sine = 11'd396;
      4'd10: sine = 11'd426;
      4'd11: sine = 11'd452;
      4'd12: sine = 11'd473;
      4'd13: sine = 11'd490;
      4'd14: sine = 11'd502;
      default: sine = 11'd510;
    endcase
  end

  // each quadrant turns the first by -90 degrees
  always_comb begin
    case (exponent[5:4])
      2'd0: begin
        coef_re = cosine;
        coef_im = -sine;
      end
      2'd1: begin
        coef_re = -sine;
        coef_im = -cosine;
      end
      2'd2: begin
        coef_re = -cosine;
        coef_im = sine;
      end
      default: begin
        coef_re = sine;
        coef_im = cosine;
      end
    endcase
  end

endmodule
