// MAC side of one radio's report: takes events, records busy edges, checks the handshake
module cca_tb_mac #(
  parameter int RADIO = 0
) (
  input  logic        clk,
  input  logic        in_reset,
  input  logic [15:0] busy,
  input  logic [47:0] event_data,
  input  logic        event_valid,
  output logic        event_ready
);

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;

  int ready_mode = READY_ALWAYS;
  logic [31:0] lfsr = 32'h2468_ACE1 ^ RADIO;
  int errors = 0;

  // taken events and their times
  logic [47:0] events [$];
  real event_times [$];

  // busy edges by subchannel since the last clear
  real first_rise_ns [16];
  real last_rise_ns [16];
  real last_fall_ns [16];
  int rises [16];
  logic [15:0] busy_seen = '0;

  // every busy change, as time and (subchannel, new level)
  real edge_times [$];
  int edge_codes [$];
  logic [15:0] busy_last = '0;
  logic [15:0] level_at_clear = '0;

  logic waiting = 1'b0;
  logic [47:0] waiting_event = '0;

  initial begin
    event_ready = 1'b1;
    clear();
  end

  task automatic clear();
    events.delete();
    event_times.delete();
    busy_seen = '0;
    level_at_clear = busy_last;
    edge_times.delete();
    edge_codes.delete();
    for (int sub = 0; sub < 16; sub++) begin
      first_rise_ns[sub] = -1.0;
      last_rise_ns[sub] = -1.0;
      last_fall_ns[sub] = -1.0;
      rises[sub] = 0;
    end
  endtask

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL mac%0d %s at %0.3f ns", RADIO, what, $realtime);
  endtask

  always @(posedge clk) begin
    // values from before the edge
    if (!in_reset && waiting) begin
      if (!event_valid || event_data != waiting_event) begin
        fail($sformatf("event 0x%012h withdrawn or changed to 0x%012h while mac_ready was low",
                       waiting_event, event_valid ? event_data : 48'h0));
      end
    end
    waiting = event_valid && !event_ready && !in_reset;
    waiting_event = event_data;
    if (event_valid && event_ready && !in_reset) begin
      events.push_back(event_data);
      event_times.push_back($realtime);
    end
    if (in_reset) begin
      waiting = 1'b0;
    end

    for (int sub = 0; sub < 16; sub++) begin
      if (busy[sub] != busy_last[sub]) begin
        edge_times.push_back($realtime);
        edge_codes.push_back(2 * sub + int'(busy[sub]));
      end
      if (busy[sub] && !busy_last[sub]) begin
        if (first_rise_ns[sub] < 0.0) begin
          first_rise_ns[sub] = $realtime;
        end
        last_rise_ns[sub] = $realtime;
        rises[sub]++;
      end
      if (!busy[sub] && busy_last[sub]) begin
        last_fall_ns[sub] = $realtime;
      end
    end
    busy_seen = busy_seen | busy;
    busy_last = busy;
  end

  // Ready changes on the falling edge, so a mode set just after a rising edge
  // applies at the next one. A wait after the rising edge would cost a
  // process switch in every cycle.
  always @(negedge clk) begin
    case (ready_mode)
      READY_NEVER: event_ready = 1'b0;
      READY_RANDOM: begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        event_ready = lfsr[0];
      end
      default: event_ready = 1'b1;
    endcase
  end

endmodule
