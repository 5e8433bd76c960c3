# cca_radio, one radio's partition, hardened once and placed four times
# PROJECT_DIR, WORK_HOME, NUM_CORES and DONT_USE_CELLS come from the Makefile.
export PROJECT_DIR

export DESIGN_NAME = cca_radio
export DESIGN_NICKNAME = cca_radio
export PLATFORM = asap7
BLOCK_DIR = $(PROJECT_DIR)/flow/cca_radio

# synthesis
# The partition's own modules only, so that a change at the top leaves its
# synthesis standing.
RADIO_MODULES = radio radio_* rx_fifo autocorr normalize energy_detect reset_sync sync scan_clock_mux
export VERILOG_FILES = $(PROJECT_DIR)/rtl/cca_pkg.sv $(sort $(foreach module,$(RADIO_MODULES),$(wildcard $(PROJECT_DIR)/rtl/cca_$(module).sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/cca_radio_F.sdc
export BLOCK_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Constants are carried across the kept modules (opt -hier), so that they
# reach the gates that they feed. Without it the partition's carry-save cells
# took 7,600 tie cells and full adders with a constant input. Flattening the
# small modules instead renamed the clock wrappers that the constraints find
# and put the synchronizers' first stages on the scan chains.
export SYNTH_OPT_HIER = 1
export SYNTH_ARGS = -noabc
# arrays mapped to registers word by word (flow/lib/memory_early.tcl)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/lib/memory_early.tcl
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 893
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# floorplan
# outline frozen at RTL freeze (doc/sizing.rst)
include $(PROJECT_DIR)/flow/outline.mk
export DIE_AREA = $(RADIO_DIE_AREA)
export CORE_AREA = $(RADIO_CORE_AREA)
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/lib/scan_replace.tcl
export SCAN_KEEP_OUT = */meta*
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/lib/port_buffers.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/lib/vt_cap.tcl
export VT_SWAP_SLACK = 100
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/supplies.tcl
export SCAN_CHAINS = core_clk:3 rx_clk:1

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# routing
# Repair after global routing ran over half an hour on the partition's
# 72,000 nets without an end. The tree's own repair leaves setup and hold
# margin, and the routed database gets an ECO stage instead.
export SKIP_INCREMENTAL_REPAIR = 1

# The kit's technology LEF has no antenna rules, so antenna repair finds
# nothing (none in the first routed partition) after a quarter of an hour
# of checking.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

export SKIP_REPORT_METRICS = 1

# ECO stage (flow/lib/eco.tcl)
# The fourth pass's fanout cap of 32 left 73 pins over the slew limit behind
# the BUFx2 that it added, so the partition takes the top's slew margin and
# no cap.
export ECO_SLEW_MARGIN = 35
