// One radio's MAC report: the registered busy bitmap and a four-deep event
// queue. The head of the queue is its own register, so mac_event and
// mac_valid come straight from flops, and three more events wait behind it in
// a small ring. An event that finds the queue full is dropped and counted,
// unless the MAC takes the head in the same cycle.
module cca_mac_report (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] busy,
  input  logic        event_valid,
  input  logic [47:0] event_data,
  output logic        event_dropped,

  output logic [15:0] mac_busy,
  output logic [47:0] mac_event,
  output logic        mac_valid,
  input  logic        mac_ready
);

  // busy bitmap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_busy <= 16'd0;
    end else begin
      mac_busy <= busy;
    end
  end

  // queue control
  logic [2:0][47:0] ring;
  logic [1:0]       ring_count;
  logic [1:0]       ring_read;
  logic [1:0]       ring_write;
  logic             pop;
  logic             head_free;
  logic             to_head;
  logic             from_ring;
  logic             to_ring;

  assign pop = mac_valid && mac_ready;
  assign head_free = !mac_valid || pop;
  assign from_ring = head_free && (ring_count != 2'd0);
  assign to_head = event_valid && head_free && (ring_count == 2'd0);
  assign to_ring = event_valid && !to_head && ((ring_count != 2'd3) || from_ring);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      ring_count <= 2'd0;
      ring_read <= 2'd0;
      ring_write <= 2'd0;
      event_dropped <= 1'b0;
    end else begin
      mac_valid <= !head_free || to_head || from_ring;
      ring_count <= ring_count + 2'(to_ring) - 2'(from_ring);
      if (from_ring) begin
        ring_read <= (ring_read == 2'd2) ? 2'd0 : ring_read + 2'd1;
      end
      if (to_ring) begin
        ring_write <= (ring_write == 2'd2) ? 2'd0 : ring_write + 2'd1;
      end
      event_dropped <= event_valid && !to_head && !to_ring;
    end
  end

  // head and ring data
  always_ff @(posedge clk) begin
    if (from_ring) begin
      mac_event <= ring[ring_read];
    end else if (to_head) begin
      mac_event <= event_data;
    end
    for (int i = 0; i < 3; i++) begin
      if (to_ring && (ring_write == 2'(i))) begin
        ring[i] <= event_data;
      end
    end
  end

endmodule
