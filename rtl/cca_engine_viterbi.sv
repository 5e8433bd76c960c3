// L-SIG decoder: branch metrics, add-compare-select, survivor writes and a
// traceback from state 0. Soft pairs arrive one trellis step a cycle at most;
// the survivor memory sits in the parent so that its instance keeps a fixed
// name.
module cca_engine_viterbi (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               soft_valid,
  input  logic signed [3:0]  soft0,
  input  logic signed [3:0]  soft1,
  input  logic               traceback_start,
  output logic               survivor_write_enable,
  output logic [5:0]         survivor_write_addr,
  output logic [63:0]        survivor_write_data,
  output logic               survivor_read_enable,
  output logic [5:0]         survivor_read_addr,
  input  logic [63:0]        survivor_read_data,
  output logic [23:0]        bits,
  output logic               done
);

  logic hard0;
  logic hard1;
  logic [2:0] magnitude0;
  logic [2:0] magnitude1;
  logic [3:0][3:0] metric_comb;
  logic [3:0][3:0] branch_metric;
  logic [3:0][4:0] branch_diff;
  logic acs_step;
  logic acs_init;
  logic write_pending;
  logic [4:0] write_step;
  logic [63:0] decision;
  logic tracing;
  logic reading;
  logic [4:0] read_step;
  logic [5:0] state;

  // branch metrics
  assign hard0 = ~soft0[3] & (soft0 != 4'sd0);
  assign hard1 = ~soft1[3] & (soft1 != 4'sd0);
  assign magnitude0 = soft0[3] ? 3'(-soft0) : soft0[2:0];
  assign magnitude1 = soft1[3] ? 3'(-soft1) : soft1[2:0];

  for (genvar label = 0; label < 4; label++) begin : g_metric
    localparam logic C0 = label[1];
    localparam logic C1 = label[0];
    assign metric_comb[label] = ((C0 != hard0) ? {1'b0, magnitude0} : 4'd0)
      + ((C1 != hard1) ? {1'b0, magnitude1} : 4'd0);
  end

  always_ff @(posedge clk) begin
    if (soft_valid) begin
      for (int label = 0; label < 4; label++) begin
        branch_metric[label] <= metric_comb[label];
        branch_diff[label] <= {1'b0, metric_comb[3-label]} - {1'b0, metric_comb[label]};
      end
    end
  end

  // The metric start values take a copy of clear a cycle late, which keeps the
  // engine-wide clear net out of the array. A job's first step comes long
  // after that.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      acs_step <= 1'b0;
    end else begin
      acs_step <= soft_valid;
    end
    acs_init <= !rst_n || clear;
  end

  cca_engine_acs u_acs (
    .clk(clk),
    .scan_en(scan_en),
    .init(acs_init),
    .step(acs_step),
    .branch_metric(branch_metric),
    .branch_diff(branch_diff),
    .decision(decision)
  );

  // survivor writes, one cycle after each step
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pending <= 1'b0;
      write_step <= 5'd0;
    end else begin
      write_pending <= acs_step;
      if (write_pending) begin
        write_step <= write_step + 5'd1;
      end
    end
  end

  assign survivor_write_enable = write_pending;
  assign survivor_write_addr = {1'b0, write_step};
  assign survivor_write_data = decision;

  // traceback: read addresses run 23 down to 0, the state follows a cycle behind
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reading <= 1'b0;
      tracing <= 1'b0;
      read_step <= 5'd23;
      state <= 6'd0;
      bits <= 24'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (traceback_start) begin
        reading <= 1'b1;
        read_step <= 5'd23;
        state <= 6'd0;
      end else if (reading) begin
        read_step <= read_step - 5'd1;
        if (read_step == 5'd0) begin
          reading <= 1'b0;
        end
      end
      tracing <= reading;
      if (tracing) begin
        bits <= {bits[22:0], state[5]};
        state <= {state[4:0], survivor_read_data[state]};
        if (!reading) begin
          done <= 1'b1;
        end
      end
    end
  end

  assign survivor_read_enable = reading;
  assign survivor_read_addr = {1'b0, read_step};

endmodule
