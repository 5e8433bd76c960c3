// One radio's MAC report: the registered busy bitmap and a four-deep event
// queue. The head of the queue is its own register, so mac_event and
// mac_valid come straight from flops, and three more events wait behind it in
// a small ring. mac_ready only selects between two next states formed from
// registers, and the ring is written without it, so the path from the port
// stays short. An event that finds all four places in use is dropped and
// counted.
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

  // Local reset stage. The core reset reaches several thousand flops, so each
  // unit takes it through a register of its own and the tree spans two cycles.
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // busy bitmap
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      mac_busy <= 16'd0;
    end else begin
      mac_busy <= busy;
    end
  end

  // queue control
  // The next state is formed for a kept head and for a taken one from
  // registers alone, and mac_ready picks between them last. An event behind
  // a valid head is written to the ring whenever there is room, and it
  // counts as queued there unless the head is taken while the ring is empty,
  // in which case it moves to the head instead.
  logic [2:0][47:0] ring;
  logic [1:0]       ring_count;
  logic [1:0]       ring_read;
  logic [1:0]       ring_write;
  logic [1:0]       ring_read_next;
  logic [1:0]       ring_write_next;
  logic             ring_empty;
  logic             ring_store;
  logic             pop;
  logic [47:0]      head_source;

  logic             kept_valid;
  logic [1:0]       kept_count;
  logic [1:0]       kept_write;
  logic             taken_valid;
  logic [1:0]       taken_count;
  logic [1:0]       taken_read;
  logic [1:0]       taken_write;
  logic             taken_to_ring;

  assign ring_empty = (ring_count == 2'd0);
  assign ring_store = event_valid && mac_valid && (ring_count != 2'd3);
  assign ring_read_next = (ring_read == 2'd2) ? 2'd0 : ring_read + 2'd1;
  assign ring_write_next = (ring_write == 2'd2) ? 2'd0 : ring_write + 2'd1;
  assign head_source = ring_empty ? event_data : ring[ring_read];

  // head kept: an event goes to an empty head, or behind it into the ring
  assign kept_valid = mac_valid || event_valid;
  assign kept_count = ring_count + 2'(ring_store);
  assign kept_write = ring_store ? ring_write_next : ring_write;

  // head taken: the ring's oldest entry or the new event becomes the head
  assign taken_to_ring = ring_store && !ring_empty;
  assign taken_valid = !ring_empty || event_valid;
  assign taken_count = ring_count + 2'(taken_to_ring) - 2'(!ring_empty);
  assign taken_read = ring_empty ? ring_read : ring_read_next;
  assign taken_write = taken_to_ring ? ring_write_next : ring_write;

  assign pop = mac_valid && mac_ready;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      mac_valid <= 1'b0;
      ring_count <= 2'd0;
      ring_read <= 2'd0;
      ring_write <= 2'd0;
      event_dropped <= 1'b0;
    end else begin
      mac_valid <= pop ? taken_valid : kept_valid;
      ring_count <= pop ? taken_count : kept_count;
      ring_read <= pop ? taken_read : ring_read;
      ring_write <= pop ? taken_write : kept_write;
      event_dropped <= event_valid && mac_valid && (ring_count == 2'd3);
    end
  end

  // head and ring data
  always_ff @(posedge clk) begin
    if (pop || !mac_valid) begin
      mac_event <= head_source;
    end
    for (int i = 0; i < 3; i++) begin
      if (ring_store && (ring_write == 2'(i))) begin
        ring[i] <= event_data;
      end
    end
  end

endmodule
