// Engine allocation. Each radio groups its detections into a job, and a closed
// group goes to the free engine with the lowest index, at most one dispatch
// every two cycles, lower radio first. A group that finds no free engine, or
// is aborted before dispatch, is reported at once. Detections of a radio
// whose job began less than 4 us earlier join that job. Every event of a
// radio leaves through one register a cycle; group events go first and
// engine events wait in their slots, lower engine first.
module cca_alloc #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        tick_100ns,
  input  logic                        tick_us,

  // configuration from cfg_clk, and SUB_MASK already in core_clk
  input  logic [7:0]                  cfg_group_window,
  input  logic [15:0]                 cfg_job_deadline,
  input  logic [3:0][15:0]            sub_mask,

  // detections of the partitions
  input  logic [3:0]                  det_valid,
  input  logic [3:0][3:0]             det_sub,
  input  logic [3:0][15:0]            det_count,
  input  logic [3:0][21:0]            det_corr_re,
  input  logic [3:0][21:0]            det_corr_im,
  input  logic [3:0]                  det_clear,

  // engines
  output logic [NUM_ENGINES-1:0]      job_valid,
  input  logic [NUM_ENGINES-1:0]      job_ready,
  output logic [1:0]                  job_radio,
  output logic [3:0]                  job_sub,
  output logic [15:0]                 job_count,
  output logic [21:0]                 job_corr_re,
  output logic [21:0]                 job_corr_im,
  output logic [NUM_ENGINES-1:0]      job_abort,
  input  logic [NUM_ENGINES-1:0]      res_valid,
  input  logic [NUM_ENGINES-1:0]      res_ok,
  input  logic [NUM_ENGINES-1:0][3:0] res_rate,
  input  logic [NUM_ENGINES-1:0][11:0] res_length,
  input  logic [NUM_ENGINES-1:0][15:0] res_duration,
  input  logic [NUM_ENGINES-1:0][15:0] res_decode_cycles,

  // events and duration loads per radio
  output logic [3:0]                  event_valid,
  output logic [3:0][47:0]            event_data,
  output logic [3:0]                  dur_load,
  output logic [3:0][15:0]            dur_bitmap,
  output logic [3:0][15:0]            dur_value,

  // status and counts
  output logic [2:0]                  engine_busy,
  output logic                        no_engine_event,
  output logic [15:0]                 decode_cycles
);

  // Local reset stage. The core reset reaches several thousand flops, so each
  // unit takes it through a register of its own and the tree spans two cycles.
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // configuration in core_clk
  logic [7:0]  group_window_written;
  logic [7:0]  group_window;
  logic [15:0] job_deadline;

  always_ff @(posedge clk) begin
    group_window_written <= cfg_group_window;
    job_deadline <= cfg_job_deadline;
  end

  // The window is held to 16 ticks (1.6 us), because the engine cannot place
  // a job that reaches it 24 or more history words after its detection. The
  // register still reads back the value written.
  always_ff @(posedge clk) begin
    group_window <= (group_window_written > 8'd16) ? 8'd16 : group_window_written;
  end

  // microsecond time
  logic [15:0] now_us;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      now_us <= 16'd0;
    end else if (tick_us) begin
      now_us <= now_us + 16'd1;
    end
  end

  // engine slots
  logic [NUM_ENGINES-1:0]       slot_busy;
  logic [NUM_ENGINES-1:0]       slot_running;
  logic [NUM_ENGINES-1:0]       slot_young;
  logic [NUM_ENGINES-1:0]       slot_join;
  logic [NUM_ENGINES-1:0]       slot_abort;
  logic [NUM_ENGINES-1:0][1:0]  slot_radio;
  logic [NUM_ENGINES-1:0][15:0] slot_bitmap;
  logic [NUM_ENGINES-1:0]       slot_load;
  logic [NUM_ENGINES-1:0]       slot_taken;
  logic [NUM_ENGINES-1:0]       slot_pending;
  logic [NUM_ENGINES-1:0][47:0] slot_event;
  logic [NUM_ENGINES-1:0][15:0] slot_duration;

  // subchannels that running jobs hold
  // The map is registered, so it follows a dispatch or a job's end one
  // cycle late.
  logic [3:0][15:0] held_next;
  logic [3:0][15:0] held;
  logic [3:0]       det_held;
  logic [3:0]       det_young;
  logic [3:0]       det_taken;

  always_comb begin
    held_next = '0;
    det_young = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (slot_running[e]) begin
        held_next[slot_radio[e]] = held_next[slot_radio[e]] | slot_bitmap[e];
      end
      if (slot_young[e]) begin
        det_young[slot_radio[e]] = 1'b1;
      end
    end
    for (int r = 0; r < 4; r++) begin
      det_held[r] = held[r][det_sub[r]];
    end
  end

  // a detection that a running job holds or a young job takes starts no group
  assign det_taken = det_held | det_young;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_join
    assign slot_join[e] = det_valid[slot_radio[e]] && !det_clear[slot_radio[e]];
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  // groups
  logic [3:0]       group_closed;
  logic [3:0]       group_abort;
  logic [3:0]       group_take;
  logic [3:0][15:0] group_bitmap;
  logic [3:0][3:0]  group_primary;
  logic [3:0][15:0] group_count;
  logic [3:0][21:0] group_corr_re;
  logic [3:0][21:0] group_corr_im;
  logic [3:0][15:0] group_time;
  logic [3:0][7:0]  group_age;
  logic [3:0][7:0]  group_elapsed;
  logic             handoff;

  for (genvar r = 0; r < 4; r++) begin : gen_group
    cca_alloc_group u_group (
      .clk(clk),
      .rst_n(unit_rst_n),
      .tick_100ns(tick_100ns),
      .tick_us(tick_us),
      .now_us(now_us),
      .group_window(group_window),
      .sub_mask(sub_mask[r]),
      .det_valid(det_valid[r]),
      .det_sub(det_sub[r]),
      .det_count(det_count[r]),
      .det_corr_re(det_corr_re[r]),
      .det_corr_im(det_corr_im[r]),
      .det_held(det_taken[r]),
      .det_clear(det_clear[r]),
      .take(group_take[r]),
      .handoff(handoff),
      .active(),
      .closed(group_closed[r]),
      .abort(group_abort[r]),
      .bitmap(group_bitmap[r]),
      .primary(group_primary[r]),
      .count(group_count[r]),
      .corr_re(group_corr_re[r]),
      .corr_im(group_corr_im[r]),
      .time_us(group_time[r]),
      .elapsed_us(group_elapsed[r]),
      .age(group_age[r])
    );
  end

  // dispatch
  // Dispatch in two cycles: a closed group and a free engine are chosen from
  // registers, and the next cycle takes the group and loads the engine's slot,
  // unless the group aborts in that cycle. Nothing else loads a slot, so the
  // engine chosen is still free then. Selection waits while a job is still on
  // job_valid, because the job fields are shared by every engine.
  logic [3:0]             ready_group;
  logic                   select;
  logic [1:0]             select_radio;
  logic [NUM_ENGINES-1:0] free;
  logic                   free_any;
  logic [NUM_ENGINES-1:0] free_first;
  logic                   dispatch_pending;
  logic [1:0]             dispatch_radio;
  logic                   dispatch_engine_any;
  logic [NUM_ENGINES-1:0] dispatch_engine;
  logic                   dispatch;
  logic [3:0]             no_engine;

  assign ready_group = group_closed & ~group_abort;
  assign free = job_ready & ~slot_busy;

  always_comb begin
    select = (ready_group != 4'd0) && (job_valid == '0) && !dispatch_pending;
    select_radio = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (ready_group[r]) begin
        select_radio = 2'(r);
      end
    end
    free_any = 1'b0;
    free_first = '0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (free[e]) begin
        free_any = 1'b1;
        free_first = '0;
        free_first[e] = 1'b1;
      end
    end
  end

  // the chosen radio is also kept one-hot, to keep a decode out of the take
  logic [3:0] dispatch_group;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      dispatch_pending <= 1'b0;
      dispatch_group <= 4'd0;
    end else begin
      dispatch_pending <= select;
      dispatch_group <= select ? (4'd1 << select_radio) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      dispatch_radio <= select_radio;
      dispatch_engine_any <= free_any;
      dispatch_engine <= free_first;
    end
  end

  assign group_take = dispatch_group & ~group_abort;
  assign dispatch = (group_take != 4'd0);
  assign no_engine = dispatch_engine_any ? 4'd0 : group_take;

  assign slot_load = dispatch ? dispatch_engine : '0;

  // A detection in the dispatch cycle goes into the job being loaded.
  logic [15:0] load_bitmap;
  logic        load_join;

  assign handoff = dispatch_engine_any;
  assign load_join = det_valid[dispatch_radio] && !det_taken[dispatch_radio] && !det_clear[dispatch_radio];
  assign load_bitmap = group_bitmap[dispatch_radio] | (load_join ? (16'd1 << det_sub[dispatch_radio]) : 16'd0);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      job_valid <= '0;
    end else begin
      job_valid <= (job_valid & ~job_ready & ~slot_abort) | slot_load;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      job_radio <= dispatch_radio;
      job_sub <= group_primary[dispatch_radio];
      job_count <= group_count[dispatch_radio];
      job_corr_re <= group_corr_re[dispatch_radio];
      job_corr_im <= group_corr_im[dispatch_radio];
    end
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_slot
    cca_alloc_slot u_slot (
      .clk(clk),
      .rst_n(unit_rst_n),
      .tick_100ns(tick_100ns),
      .tick_us(tick_us),
      .job_deadline(job_deadline),
      .det_clear(det_clear),
      .sub_mask(sub_mask),
      .load(slot_load[e]),
      .load_radio(dispatch_radio),
      .load_bitmap(load_bitmap),
      .load_primary(group_primary[dispatch_radio]),
      .load_time(group_time[dispatch_radio]),
      .load_elapsed(group_elapsed[dispatch_radio]),
      .load_age(group_age[dispatch_radio]),
      .join_valid(slot_join[e]),
      .join_sub(det_sub[slot_radio[e]]),
      .res_valid(res_valid[e]),
      .res_ok(res_ok[e]),
      .res_rate(res_rate[e]),
      .res_length(res_length[e]),
      .res_duration(res_duration[e]),
      .busy(slot_busy[e]),
      .running(slot_running[e]),
      .young(slot_young[e]),
      .abort_now(slot_abort[e]),
      .job_abort(job_abort[e]),
      .radio(slot_radio[e]),
      .bitmap(slot_bitmap[e]),
      .event_taken(slot_taken[e]),
      .event_pending(slot_pending[e]),
      .event_data(slot_event[e]),
      .duration(slot_duration[e])
    );
  end

  // events
  logic [3:0]       group_event;
  logic [3:0][47:0] group_event_data;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      group_event[r] = group_abort[r] || no_engine[r];
      group_event_data[r] = {group_time[r][9:0], 12'd0, 4'd0,
                             group_abort[r] ? cca_pkg::KIND_ABORTED : cca_pkg::KIND_NO_ENGINE,
                             group_primary[r], group_bitmap[r]};
    end
  end

  logic [3:0]                   slot_chosen_any;
  logic [3:0][NUM_ENGINES-1:0]  slot_chosen;

  always_comb begin
    slot_taken = '0;
    for (int r = 0; r < 4; r++) begin
      slot_chosen_any[r] = 1'b0;
      slot_chosen[r] = '0;
      for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
        if (slot_pending[e] && (slot_radio[e] == 2'(r))) begin
          slot_chosen_any[r] = 1'b1;
          slot_chosen[r] = '0;
          slot_chosen[r][e] = 1'b1;
        end
      end
      if (!group_event[r]) begin
        slot_taken = slot_taken | slot_chosen[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      event_valid <= 4'd0;
      dur_load <= 4'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        event_valid[r] <= group_event[r] || slot_chosen_any[r];
        dur_load[r] <= 1'b0;
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (!group_event[r] && slot_chosen[r][e] &&
              (slot_event[e][21:20] == cca_pkg::KIND_CONFIRMED)) begin
            dur_load[r] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (group_event[r]) begin
        event_data[r] <= group_event_data[r];
      end else begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (slot_chosen[r][e]) begin
            event_data[r] <= slot_event[e];
            dur_value[r] <= slot_duration[e];
          end
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      dur_bitmap[r] = event_data[r][15:0];
    end
  end

  // status and counts
  always_comb begin
    engine_busy = '0;
    engine_busy[NUM_ENGINES-1:0] = slot_busy;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      no_engine_event <= 1'b0;
      decode_cycles <= 16'd0;
    end else begin
      no_engine_event <= dispatch && !dispatch_engine_any;
      for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
        if (slot_running[e] && res_valid[e] && res_ok[e] && !slot_abort[e]) begin
          decode_cycles <= res_decode_cycles[e];
        end
      end
    end
  end

endmodule
