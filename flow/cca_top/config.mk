# cca_top, with the four placed partitions as macros
# PROJECT_DIR, WORK_HOME, NUM_CORES, DONT_USE_CELLS and RADIO_VIEWS come from the Makefile.
export PROJECT_DIR

export DESIGN_NAME = cca_top
export DESIGN_NICKNAME = cca_top
export PLATFORM = asap7
BLOCK_DIR = $(PROJECT_DIR)/flow/cca_top
RADIO_VIEWS ?= $(WORK_HOME)/views/cca_radio

# synthesis
export VERILOG_FILES = $(PROJECT_DIR)/rtl/cca_pkg.sv $(filter-out %/cca_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/cca_top_F.sdc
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
export SYNTH_BLACKBOXES = cca_radio
export SYNTH_ARGS = -noabc
# arrays mapped to registers word by word (flow/lib/memory_early.tcl)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/lib/memory_early.tcl
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 893
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# macros: the SRAMs (typical views only) and the partition's views per corner
SRAMS = fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(wildcard $(RADIO_VIEWS)/cca_radio.lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(wildcard $(RADIO_VIEWS)/cca_radio_typical.lib)
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(wildcard $(RADIO_VIEWS)/cca_radio.gds)

# timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(wildcard $(RADIO_VIEWS)/cca_radio_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(wildcard $(RADIO_VIEWS)/cca_radio_fast.lib)
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# floorplan
# outline frozen at RTL freeze (doc/sizing.rst)
include $(PROJECT_DIR)/flow/outline.mk
export DIE_AREA = $(TOP_DIE_AREA)
export CORE_AREA = $(TOP_CORE_AREA)
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/lib/scan_replace.tcl
export SCAN_KEEP_OUT = */meta*
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# keep-out for the process monitor, northeast corner, um
export KEEP_OUT_SIZE = 25

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/lib/port_buffers.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/lib/vt_cap.tcl
export VT_SWAP_SLACK = 100
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/supplies.tcl
export SCAN_FIRST_CHAIN = 16
export SCAN_CHAINS = core_clk:3 cfg_clk:1

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# routing
# Repair after global routing stalls on the largest nets, as in the
# partition. The routed database gets an ECO stage instead.
export SKIP_INCREMENTAL_REPAIR = 1

# The kit's technology LEF has no antenna rules, so antenna repair finds
# nothing (none in the first routed partition) after a quarter of an hour
# of checking.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

export SKIP_REPORT_METRICS = 1

# ECO stage (flow/lib/eco.tcl): no fanout cap, and a slew margin for the
# global route's short estimate of long wires (213 ps against 332 ps
# extracted on the partition's worst pin in the third pass)
export ECO_SLEW_MARGIN = 35
# The flow's constraints after the tree carry the tree hook's hold false
# paths between cfg_clk and core_clk, which the ECO must repair, and OpenSTA
# has no reset_path: the F sessions read the mode's own constraints.
export ECO_MODE_SDC = $(PROJECT_DIR)/constraints/cca_top_F.sdc
# scan ports held constant in F, lifted for the ECO's slew repair
export ECO_CASE_PORTS = scan_mode scan_en
