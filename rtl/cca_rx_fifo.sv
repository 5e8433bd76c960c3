// Stream FIFO from rx_clk into core_clk, with the sequence check on its read side.
// Sixteen beats with their overflow flags sit in flops, and the pointers cross as
// Gray codes. Both resets reach both sides, so the FIFO is reset as one unit. Each
// side leaves reset only once it has seen the other side in reset, which holds even
// when a reset ends while one clock is stopped, and the write side takes no beat until
// it sees the read side out of reset. The core logic of the partition is reset from
// the read side. The flags of this handshake are also cleared by rx_rst_n itself,
// which is low from power-up, because a clock that has not run since then leaves
// its side's flags at their power-up values, and a stale 1 would release the other
// side against a pointer that was never cleared.
module cca_rx_fifo
  import cca_pkg::*;
(
  input  logic        core_clk,
  input  logic        rx_clk,
  input  logic        core_rst_n,
  input  logic        rx_rst_n,

  input  logic        rx_valid,
  input  logic [63:0] rx_data,

  output logic        core_reset_n,
  input  logic [NUM_SUB-1:0] sub_mask,
  output logic        beat_valid,
  output logic        beat_enabled,
  output logic [63:0] beat_data,

  output logic [12:0] seq_lost,
  output logic        seq_repeat,
  output logic        seq_overflow
);

  localparam int DEPTH = 16;
  localparam int PTR_BITS = 5;
  localparam int SEQ_BITS = 12;

  // resets into the write side
  logic write_rx_reset_n;
  logic write_core_reset_n;
  logic write_reset_n;

  cca_reset_sync u_write_rx_reset (
    .clk(rx_clk),
    .rst_in_n(rx_rst_n),
    .rst_out_n(write_rx_reset_n)
  );

  cca_reset_sync u_write_core_reset (
    .clk(rx_clk),
    .rst_in_n(core_rst_n),
    .rst_out_n(write_core_reset_n)
  );

  // The write side stays in reset until it has seen the read side in reset.
  logic write_inputs_n;
  logic read_ready_sync;
  logic write_saw_read;

  assign write_inputs_n = write_rx_reset_n & write_core_reset_n;

  always_ff @(posedge rx_clk) begin
    write_reset_n <= write_inputs_n & (write_reset_n | write_saw_read);
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_saw_read <= 1'b0;
    end else begin
      write_saw_read <= ~write_reset_n & (write_saw_read | ~read_ready_sync);
    end
  end

  // resets into the read side
  logic read_rx_reset_n;
  logic read_core_reset_n;
  logic read_reset_n;

  cca_reset_sync u_read_rx_reset (
    .clk(core_clk),
    .rst_in_n(rx_rst_n),
    .rst_out_n(read_rx_reset_n)
  );

  cca_reset_sync u_read_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .rst_out_n(read_core_reset_n)
  );

  // The read side stays in reset until it has seen the write side in reset, so it
  // never reads against a write pointer left over from before the reset.
  logic read_inputs_n;
  logic write_held_sync;
  logic read_saw_write;

  assign read_inputs_n = read_rx_reset_n & read_core_reset_n;

  always_ff @(posedge core_clk) begin
    read_reset_n <= read_inputs_n & (read_reset_n | read_saw_write);
  end

  always_ff @(posedge core_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      read_saw_write <= 1'b0;
    end else begin
      read_saw_write <= ~read_reset_n & (read_saw_write | write_held_sync);
    end
  end

  // The write side's reset, seen by the read side. It changes on the edge that
  // clears the write pointer, so the pointer's synchronizer is no later.
  logic write_held;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_held <= 1'b0;
    end else begin
      write_held <= ~write_reset_n;
    end
  end

  cca_sync #(
    .WIDTH(1)
  ) u_write_held_sync (
    .clk(core_clk),
    .d(write_held),
    .q(write_held_sync)
  );

  assign core_reset_n = read_reset_n;

  // read side ready, seen by the write side
  logic read_ready;

  always_ff @(posedge core_clk) begin
    read_ready <= read_reset_n;
  end

  cca_sync #(
    .WIDTH(1)
  ) u_read_ready_sync (
    .clk(rx_clk),
    .d(read_ready),
    .q(read_ready_sync)
  );

  // input registers
  logic        input_valid;
  logic [63:0] input_data;

  always_ff @(posedge rx_clk) begin
    if (!write_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    input_data <= rx_data;
  end

  // storage
  logic [64:0] entries [DEPTH];

  // write pointer
  logic [PTR_BITS-1:0] write_bin;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] write_bin_next;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_sync;
  logic                full;
  logic                write_open;
  logic                write_enable;
  logic                overflow_pending;

  cca_sync #(
    .WIDTH(PTR_BITS)
  ) u_read_gray_sync (
    .clk(rx_clk),
    .d(read_gray),
    .q(read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[PTR_BITS-1:PTR_BITS-2], read_gray_sync[PTR_BITS-3:0]};
  assign write_open = write_reset_n & read_ready_sync;
  assign write_enable = input_valid & write_open & ~full;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (!write_reset_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // A dropped beat marks the next one that is written.
  always_ff @(posedge rx_clk) begin
    if (!write_reset_n) begin
      overflow_pending <= 1'b0;
    end else if (input_valid & write_open & full) begin
      overflow_pending <= 1'b1;
    end else if (write_enable) begin
      overflow_pending <= 1'b0;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_enable) begin
      entries[write_bin[PTR_BITS-2:0]] <= {overflow_pending, input_data};
    end
  end

  // read pointer
  logic [PTR_BITS-1:0] read_bin;
  logic [PTR_BITS-1:0] read_bin_next;
  logic [PTR_BITS-1:0] write_gray_sync;
  logic                empty;
  logic                pop;

  cca_sync #(
    .WIDTH(PTR_BITS)
  ) u_write_gray_sync (
    .clk(core_clk),
    .d(write_gray),
    .q(write_gray_sync)
  );

  // A beat of an enabled subchannel takes two cycles, so the next one waits.
  assign empty = read_gray == write_gray_sync;
  assign pop = read_ready & ~empty & ~(beat_valid & beat_enabled);
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!read_reset_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // head beat
  logic        head_overflow;
  logic [64:0] head;

  // The head is read through a one-hot copy of the read pointer, because a decoded
  // binary pointer would drive every entry bit from four flops.
  logic [DEPTH-1:0] read_select;
  logic [3:0]       head_tag;

  always_ff @(posedge core_clk) begin
    if (!read_reset_n) begin
      read_select <= DEPTH'(1);
    end else if (pop) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({65{read_select[i]}} & entries[i]);
    end
  end

  assign head_tag = head[BEAT_TAG_LSB +: 4];

  always_ff @(posedge core_clk) begin
    if (!read_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pop;
    end
  end

  // The head is taken every cycle; beat_valid marks the cycles that popped it.
  always_ff @(posedge core_clk) begin
    head_overflow <= head[64];
    beat_enabled <= sub_mask[head_tag];
    beat_data <= head[63:0];
  end

  // sequence check
  logic [SEQ_BITS-1:0] expected;
  logic                first_beat;
  logic [SEQ_BITS-1:0] sequence_number;
  logic [SEQ_BITS-1:0] distance;

  assign sequence_number = beat_data[BEAT_SEQ_LSB +: SEQ_BITS];
  assign distance = sequence_number - expected;

  always_ff @(posedge core_clk) begin
    if (!read_reset_n) begin
      first_beat <= 1'b1;
    end else if (beat_valid) begin
      first_beat <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid) begin
      expected <= sequence_number + 1'b1;
    end
  end

  always_comb begin
    seq_lost = '0;
    seq_repeat = 1'b0;
    seq_overflow = 1'b0;
    if (beat_valid) begin
      seq_overflow = head_overflow;
      if (!first_beat) begin
        if (distance[SEQ_BITS-1]) begin
          seq_repeat = 1'b1;
        end else begin
          seq_lost = {distance, 1'b0};
        end
      end
    end
  end

endmodule
