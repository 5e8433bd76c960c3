// L-SIG checks and TXTIME: parity, RATE code, reserved bit, LENGTH and tail,
// then a restoring division of 22 + 8 LENGTH by the data bits per symbol,
// rounded up, two quotient bits a cycle
module cca_engine_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [23:0] bits,
  output logic        done,
  output logic        ok,
  output logic [3:0]  rate,
  output logic [11:0] length,
  output logic [15:0] duration
);

  logic [7:0] bits_per_symbol;
  logic [7:0] divisor;
  logic legal_rate;
  logic dividing;
  logic [2:0] step;
  logic [15:0] dividend;
  logic [7:0] remainder;
  logic [10:0] quotient;
  logic [9:0] trial_high;
  logic [7:0] remainder_high;
  logic [9:0] trial_low;

  // Table 17-6, R1 in bit 0; an illegal code divides as 54 Mb/s
  always_comb begin
    legal_rate = 1'b1;
    case (bits[3:0])
      4'b1011: bits_per_symbol = 8'd24;
      4'b1111: bits_per_symbol = 8'd36;
      4'b1010: bits_per_symbol = 8'd48;
      4'b1110: bits_per_symbol = 8'd72;
      4'b1001: bits_per_symbol = 8'd96;
      4'b1101: bits_per_symbol = 8'd144;
      4'b1000: bits_per_symbol = 8'd192;
      4'b1100: bits_per_symbol = 8'd216;
      default: begin
        bits_per_symbol = 8'd216;
        legal_rate = 1'b0;
      end
    endcase
  end

  // the remainder stays below the divisor, so it fits 8 bits
  assign trial_high = {1'b0, remainder, dividend[15]} - {2'b00, divisor};
  assign remainder_high = trial_high[9] ? {remainder[6:0], dividend[15]} : trial_high[7:0];
  assign trial_low = {1'b0, remainder_high, dividend[14]} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      dividing <= 1'b0;
      done <= 1'b0;
      step <= 3'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        dividing <= 1'b1;
        step <= 3'd0;
      end else if (dividing) begin
        step <= step + 3'd1;
        if (step == 3'd7) begin
          dividing <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rate <= bits[3:0];
      length <= bits[16:5];
      ok <= legal_rate && !bits[4] && (bits[16:5] != 12'd0)
        && !(^bits[17:0]) && (bits[23:18] == 6'd0);
      divisor <= bits_per_symbol;
      dividend <= {1'b0, bits[16:5], 3'd0} + 16'd21 + {8'd0, bits_per_symbol};
      remainder <= 8'd0;
      quotient <= 11'd0;
    end else if (dividing) begin
      dividend <= {dividend[13:0], 2'b00};
      remainder <= trial_low[9] ? {remainder_high[6:0], dividend[14]} : trial_low[7:0];
      quotient <= {quotient[8:0], !trial_high[9], !trial_low[9]};
    end
  end

  assign duration = 16'd20 + {3'd0, quotient, 2'd0};

endmodule
