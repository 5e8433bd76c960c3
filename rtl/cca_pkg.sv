// Shared constants of the CCA engine
package cca_pkg;

  // sizes
  localparam int NUM_RADIOS = 4;
  localparam int NUM_SUB = 16;
  localparam int SAMPLE_BITS = 12;
  localparam int HIST_BITS = 8;
  localparam int LAG = 32;
  localparam int WINDOW = 32;
  localparam int ED_WINDOW = 128;
  localparam int WORDS_PER_SUB = 32;
  localparam int HIST_ADDR_BITS = 9;
  localparam int HIST_LATENCY = 5;
  localparam int RADIO_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = NUM_RADIOS * RADIO_CHAINS + TOP_CHAINS;

  // beat fields
  localparam int BEAT_TAG_LSB = 48;
  localparam int BEAT_SEQ_LSB = 52;

  // correlator widths
  localparam int CORR_BITS = 22;
  localparam int POWER_BITS = 21;
  localparam int ED_BITS = 23;
  localparam int FILL_BITS = 7;
  localparam int COUNT_BITS = 16;

  // detection to the top
  localparam int DET_PHASE_BITS = 12;

  // MAC event fields
  localparam int EVENT_BITS = 48;
  localparam int EV_BITMAP_LSB = 0;
  localparam int EV_PRIMARY_LSB = 16;
  localparam int EV_KIND_LSB = 20;
  localparam int EV_RATE_LSB = 22;
  localparam int EV_LENGTH_LSB = 26;
  localparam int EV_TIME_LSB = 38;

  typedef enum logic [1:0] {
    KIND_CONFIRMED = 2'd0,
    KIND_FAILED = 2'd1,
    KIND_NO_ENGINE = 2'd2,
    KIND_ABORTED = 2'd3
  } event_kind_t;

  // microsecond tick divisors by clock source
  localparam int TICK_DIV_F = 1120;
  localparam int TICK_DIV_E = 560;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CLOCK_MODE = 12'h004;
  localparam logic [11:0] REG_CLOCK_STATUS = 12'h008;
  localparam logic [11:0] REG_CTRL = 12'h00C;
  localparam logic [11:0] REG_PD_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_PD_DWELL = 12'h014;
  localparam logic [11:0] REG_PD_MIN_POWER = 12'h018;
  localparam logic [11:0] REG_ED_THRESHOLD = 12'h01C;
  localparam logic [11:0] REG_PD_HOLD = 12'h020;
  localparam logic [11:0] REG_JOB_DEADLINE = 12'h024;
  localparam logic [11:0] REG_GROUP_WINDOW = 12'h028;
  localparam logic [11:0] REG_ENGINE_STATUS = 12'h02C;
  localparam logic [11:0] REG_NO_ENGINE_COUNT = 12'h030;
  localparam logic [11:0] REG_DECODE_CYCLES = 12'h034;
  localparam logic [11:0] REG_RADIO_BASE = 12'h100;
  localparam int RADIO_STRIDE = 'h40;
  localparam logic [5:0] RREG_SUB_MASK = 6'h00;
  localparam logic [5:0] RREG_BUSY = 6'h04;
  localparam logic [5:0] RREG_SAMPLES = 6'h08;
  localparam logic [5:0] RREG_LOST = 6'h0C;
  localparam logic [5:0] RREG_REPEAT = 6'h10;
  localparam logic [5:0] RREG_OVERFLOW = 6'h14;
  localparam logic [5:0] RREG_DETECTIONS = 6'h18;
  localparam logic [5:0] RREG_CONFIRMED = 6'h1C;
  localparam logic [5:0] RREG_UNCONFIRMED = 6'h20;
  localparam logic [5:0] RREG_EVENTS_DROPPED = 6'h24;
  localparam logic [5:0] RREG_ED_COUNT = 6'h28;

  localparam logic [31:0] ID_VALUE = 32'hCCA7_0001;

endpackage
