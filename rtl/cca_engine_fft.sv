// Radix-4 butterfly unit of the 64-point transform (decimation in frequency).
// A butterfly reads its four words in one half of an 8-cycle period and writes
// its four results in the other half of the next period, so butterflies of
// one stage overlap and keep the single-port memory busy every cycle. A
// butterfly that reads what the one before it writes (a new stage) starts
// only when that one has finished. The last stage of the signal field
// multiplies by the conjugate channel estimate, read from mem0 a cycle ahead
// of each product, and sums the pilots.
module cca_engine_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic [1:0]         stage,
  input  logic [3:0]         index,
  input  logic               signal_field,
  input  logic               stream_input,
  input  logic [27:0]        sample,
  input  logic [5:0]         offset,
  output logic               ready,
  output logic               drained,
  output logic               busy,
  output logic               mem0_ce,
  output logic               mem0_we,
  output logic [5:0]         mem0_addr,
  output logic [27:0]        mem0_wdata,
  input  logic [27:0]        mem0_rdata,
  output logic               mem1_ce,
  output logic               mem1_we,
  output logic [5:0]         mem1_addr,
  output logic [27:0]        mem1_wdata,
  input  logic [27:0]        mem1_rdata,
  output logic [3:0][14:0]   mul_data,
  output logic [3:0][10:0]   mul_coef,
  input  logic signed [26:0] mul_re,
  input  logic signed [26:0] mul_im,
  output logic signed [15:0] pilot_re,
  output logic signed [15:0] pilot_im,
  output logic               pilots_ready,
  input  logic               residual_select,
  input  logic [5:0]         residual_exponent,
  output logic [10:0]        residual_re,
  output logic [10:0]        residual_im
);

  // L-LTF value of the subcarrier at each transform address
  localparam logic [63:0] LTF_USED     = 64'hDDFB_DFFB_DFBB_DFBA;
  localparam logic [63:0] LTF_NEGATIVE = 64'h0901_51B3_1C82_5520;

  // addresses of butterfly element i
  function automatic logic [5:0] element_addr(input logic [1:0] stage_value,
                                              input logic [3:0] index_value,
                                              input logic [1:0] element);
    case (stage_value)
      2'd1: return {element, index_value};
      2'd2: return {index_value[3:2], element, index_value[1:0]};
      default: return {index_value, element};
    endcase
  endfunction

  // read side: reads in phases 0 to 3, the 4-point transform in phases 5 and 6
  logic read_active;
  logic [2:0] read_phase;
  logic [1:0] read_stage;
  logic [3:0] read_index;
  logic read_signal;
  logic read_stream;
  logic [5:0] read_offset;
  logic [27:0] read_sample;
  logic read_from_mem1;
  logic read_enable;
  logic [5:0] read_addr;
  logic [27:0] src_rdata;

  // write side, one period behind: operands 0 to 3, writes 4 to 7
  logic write_active;
  logic [2:0] write_phase;
  logic [1:0] write_stage;
  logic [3:0] write_index;
  logic write_signal;

  assign ready = !read_active || (read_phase == 3'd7);
  assign drained = !read_active && (!write_active || (write_phase == 3'd7));
  assign busy = read_active || write_active;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_active <= 1'b0;
      read_phase <= 3'd0;
      write_active <= 1'b0;
      write_phase <= 3'd0;
    end else begin
      if (start) begin
        read_active <= 1'b1;
        read_phase <= 3'd0;
      end else if (read_active) begin
        read_phase <= read_phase + 3'd1;
        if (read_phase == 3'd7) begin
          read_active <= 1'b0;
        end
      end
      if (read_active && read_phase == 3'd7) begin
        write_active <= 1'b1;
        write_phase <= 3'd0;
      end else if (write_active) begin
        write_phase <= write_phase + 3'd1;
        if (write_phase == 3'd7) begin
          write_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_stage <= stage;
      read_index <= index;
      read_signal <= signal_field;
      read_stream <= stream_input;
      read_offset <= (!signal_field && stage == 2'd1) ? offset : 6'd0;
      read_sample <= sample;
    end
    if (read_active && read_phase == 3'd7) begin
      write_stage <= read_stage;
      write_index <= read_index;
      write_signal <= read_signal;
    end
  end

  // the LTF's first stage reads the capture sums in mem1
  assign read_from_mem1 = read_signal || (read_stage == 2'd1);
  assign read_enable = read_active && (read_phase <= 3'd3) && !(read_stream && read_phase == 3'd3);
  assign read_addr = element_addr(read_stage, read_index, read_phase[1:0]) + read_offset;
  assign src_rdata = read_from_mem1 ? mem1_rdata : mem0_rdata;

  // inputs and the 4-point transform
  logic signed [13:0] a_re [4];
  logic signed [13:0] a_im [4];
  logic signed [15:0] t_re [4];
  logic signed [15:0] t_im [4];
  logic signed [15:0] y_re [4];
  logic signed [15:0] y_im [4];
  logic [14:0] out_re [4];
  logic [14:0] out_im [4];
  logic [1:0] input_element;

  assign input_element = 2'(read_phase - 3'd1);

  always_ff @(posedge clk) begin
    if (read_active && read_phase >= 3'd1 && read_phase <= 3'd4) begin
      if (read_stream && read_phase == 3'd4) begin
        a_re[3] <= read_sample[27:14];
        a_im[3] <= read_sample[13:0];
      end else begin
        a_re[input_element] <= src_rdata[27:14];
        a_im[input_element] <= src_rdata[13:0];
      end
    end
  end

  // first level in phase 5, second in phase 6
  always_ff @(posedge clk) begin
    if (read_active && read_phase == 3'd5) begin
      t_re[0] <= 16'(a_re[0]) + 16'(a_re[2]);
      t_im[0] <= 16'(a_im[0]) + 16'(a_im[2]);
      t_re[1] <= 16'(a_re[0]) - 16'(a_re[2]);
      t_im[1] <= 16'(a_im[0]) - 16'(a_im[2]);
      t_re[2] <= 16'(a_re[1]) + 16'(a_re[3]);
      t_im[2] <= 16'(a_im[1]) + 16'(a_im[3]);
      t_re[3] <= 16'(a_re[1]) - 16'(a_re[3]);
      t_im[3] <= 16'(a_im[1]) - 16'(a_im[3]);
    end
  end

  always_comb begin
    y_re[0] = t_re[0] + t_re[2];
    y_im[0] = t_im[0] + t_im[2];
    y_re[1] = t_re[1] + t_im[3];
    y_im[1] = t_im[1] - t_re[3];
    y_re[2] = t_re[0] - t_re[2];
    y_im[2] = t_im[0] - t_im[2];
    y_re[3] = t_re[1] - t_im[3];
    y_im[3] = t_im[1] + t_re[3];
  end

  always_ff @(posedge clk) begin
    if (read_active && read_phase == 3'd6) begin
      for (int i = 0; i < 4; i++) begin
        out_re[i] <= y_re[i][15:1];
        out_im[i] <= y_im[i][15:1];
      end
    end
  end

  // coefficients: twiddle, L-LTF sign or conjugate channel estimate
  logic [1:0] multiply_element;
  logic [1:0] write_element;
  logic [5:0] multiply_addr;
  logic [5:0] write_addr;
  logic [5:0] channel_addr;
  logic channel_read;
  logic write_enable;
  logic [5:0] twiddle_exp;
  logic [5:0] twiddle_step;
  logic [10:0] twiddle_re;
  logic [10:0] twiddle_im;
  logic [10:0] channel_re;
  logic [10:0] channel_im;
  logic [10:0] coef_re;
  logic [10:0] coef_im;
  logic channel_stage;
  logic channel_first;

  assign channel_stage = write_signal && (write_stage == 2'd3);
  assign multiply_element = write_phase[1:0];
  assign write_element = 2'(write_phase - 3'd4);
  assign multiply_addr = element_addr(write_stage, write_index, multiply_element);
  assign write_addr = element_addr(write_stage, write_index, write_element);
  assign write_enable = write_active && (write_phase >= 3'd4);
  assign twiddle_step = (write_stage == 2'd1) ? {2'b00, write_index} : {2'b00, write_index[1:0], 2'b00};

  // channel word of element m is read in the cycle before its product: the
  // first in the read side's last cycle, the others from the write side
  assign channel_first = read_active && (read_phase == 3'd7) && read_signal && (read_stage == 2'd3);
  assign channel_read = channel_first || (write_active && channel_stage && (write_phase <= 3'd2));
  assign channel_addr = channel_first ? element_addr(read_stage, read_index, 2'd0)
    : element_addr(write_stage, write_index, 2'(write_phase[1:0] + 2'd1));

  always_ff @(posedge clk) begin
    if (read_active && read_phase == 3'd7) begin
      twiddle_exp <= 6'd0;
    end else if (write_active) begin
      twiddle_exp <= twiddle_exp + twiddle_step;
    end
  end

  // The pilot phase's coefficient shares the table. It is looked up while
  // the signal field's last stage runs, which takes the channel estimate
  // instead of a twiddle.
  logic [5:0] table_exp;

  assign table_exp = residual_select ? residual_exponent : twiddle_exp;

  cca_engine_twiddle u_twiddle (
    .exponent(table_exp),
    .coef_re(twiddle_re),
    .coef_im(twiddle_im)
  );

  assign residual_re = twiddle_re;
  assign residual_im = twiddle_im;

  function automatic logic [10:0] clamp_channel(input logic [13:0] value);
    logic signed [11:0] shifted;
    shifted = 12'(signed'(value) >>> 2);
    if (shifted > 12'sd1023) begin
      return 11'd1023;
    end else if (shifted < -12'sd1023) begin
      return 11'h401;
    end
    return shifted[10:0];
  endfunction

  assign channel_re = clamp_channel(mem0_rdata[27:14]);
  assign channel_im = 11'(-clamp_channel(mem0_rdata[13:0]));

  always_comb begin
    if (write_stage != 2'd3) begin
      coef_re = twiddle_re;
      coef_im = twiddle_im;
    end else if (write_signal) begin
      coef_re = channel_re;
      coef_im = channel_im;
    end else begin
      coef_re = !LTF_USED[multiply_addr] ? 11'd0 : LTF_NEGATIVE[multiply_addr] ? -11'sd512 : 11'sd512;
      coef_im = 11'd0;
    end
  end

  // complex product: re = y.re c.re - y.im c.im, im = y.re c.im + y.im c.re
  assign mul_data[0] = out_re[multiply_element];
  assign mul_data[1] = out_im[multiply_element];
  assign mul_data[2] = out_re[multiply_element];
  assign mul_data[3] = out_im[multiply_element];
  assign mul_coef[0] = coef_re;
  assign mul_coef[1] = coef_im;
  assign mul_coef[2] = coef_im;
  assign mul_coef[3] = coef_re;

  // write back
  logic [13:0] write_re;
  logic [13:0] write_im;
  logic [27:0] write_word;
  logic pilot_hit;
  logic pilot_negative;

  function automatic logic [13:0] saturate_word(input logic signed [26:0] value);
    logic signed [17:0] shifted;
    shifted = value[26:9];
    if (shifted > 18'sd8191) begin
      return 14'h1FFF;
    end else if (shifted < -18'sd8192) begin
      return 14'h2000;
    end
    return shifted[13:0];
  endfunction

  assign write_re = saturate_word(mul_re);
  assign write_im = saturate_word(mul_im);
  assign write_word = {write_re, write_im};

  // pilots -21, -7 and 7 count plus, 21 minus
  logic [15:0] pilot_term_re;
  logic [15:0] pilot_term_im;

  // the pilot sums take the written word, inverted for the subtracted pilot, a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pilot_hit <= 1'b0;
    end else begin
      pilot_hit <= channel_stage && write_enable
        && ((write_addr == 6'd58) || (write_addr == 6'd27) || (write_addr == 6'd52) || (write_addr == 6'd21));
    end
    pilot_negative <= (write_addr == 6'd21);
    pilot_term_re <= 16'(signed'(write_re)) ^ {16{write_addr == 6'd21}};
    pilot_term_im <= 16'(signed'(write_im)) ^ {16{write_addr == 6'd21}};
  end

  logic [2:0] pilot_count;

  assign pilots_ready = pilot_count[2];

  logic [15:0] pilot_next_re;
  logic [15:0] pilot_next_im;

  cca_engine_prefix_add #(.WIDTH(16)) u_pilot_re (
    .a(pilot_re),
    .b(pilot_term_re),
    .carry_in(pilot_negative),
    .sum(pilot_next_re)
  );

  cca_engine_prefix_add #(.WIDTH(16)) u_pilot_im (
    .a(pilot_im),
    .b(pilot_term_im),
    .carry_in(pilot_negative),
    .sum(pilot_next_im)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pilot_re <= 16'sd0;
      pilot_im <= 16'sd0;
      pilot_count <= 3'd0;
    end else if (pilot_hit) begin
      pilot_count <= pilot_count + 3'd1;
      pilot_re <= pilot_next_re;
      pilot_im <= pilot_next_im;
    end
  end

  // memory ports: the read side and the write side never use one memory in one cycle
  always_comb begin
    mem0_ce = 1'b0;
    mem0_we = 1'b0;
    mem0_addr = 6'd0;
    mem0_wdata = write_word;
    mem1_ce = 1'b0;
    mem1_we = 1'b0;
    mem1_addr = 6'd0;
    mem1_wdata = write_word;
    if (read_enable) begin
      if (read_from_mem1) begin
        mem1_ce = 1'b1;
        mem1_addr = read_addr;
      end else begin
        mem0_ce = 1'b1;
        mem0_addr = read_addr;
      end
    end
    if (channel_read) begin
      mem0_ce = 1'b1;
      mem0_addr = channel_addr;
    end
    if (write_enable) begin
      if (write_signal) begin
        mem1_ce = 1'b1;
        mem1_we = 1'b1;
        mem1_addr = write_addr;
      end else begin
        mem0_ce = 1'b1;
        mem0_we = 1'b1;
        mem0_addr = write_addr;
      end
    end
  end

endmodule
