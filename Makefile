# CCA engine: flow through placement, timing views, sign-off and CI

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME := $(CURDIR)/build/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff

export PROJECT_DIR := $(CURDIR)

# DFFHQx4 has no scan twin, and the platform's own list is replaced on the
# command line only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) PROJECT_DIR=$(CURDIR) WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

RADIO_CONFIG := $(CURDIR)/flow/cca_radio/config.mk
TOP_CONFIG := $(CURDIR)/flow/cca_top/config.mk
RADIO_RESULTS := $(WORK_HOME)/results/asap7/cca_radio/base
TOP_RESULTS := $(WORK_HOME)/results/asap7/cca_top/base
RADIO_VIEWS := $(WORK_HOME)/views/cca_radio

.PHONY: all radio top radio-synth radio-floorplan radio-place radio-views radio-report \
        top-netlist outline-estimate top-synth top-floorplan top-place top-cts top-grt top-report \
        radio-cts radio-grt radio-eco top-grt top-eco top-port-nets top-vt-eco \
        stage-report bump-sources flat-timing flat-timing-develop scan-shift four-state phase-rtl phase-routed signoff signoff-radio signoff-top check-floorplan check-layout check-layout-faults early signoff-quick validate ci clean-flow pictures \
        views views-radio switch-netlist early-ratio

all: radio top

# partition
radio: radio-place radio-views radio-report

radio-synth:
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) synth

# The partition's outline and the top's die are frozen in flow/outline.mk,
# so that a later netlist cannot move them. outline-estimate derives them
# again from both levels' synthesized areas (the top from a synthesis of its
# own, variant outline), into the build folder, for comparison.
OUTLINE := $(CURDIR)/flow/outline.mk
TOP_OUTLINE_NETLIST := $(WORK_HOME)/results/asap7/cca_top/outline/1_2_yosys.v

outline-estimate: radio-synth top-netlist
	tclsh $(CURDIR)/flow/lib/outline.tcl $(WORK_HOME)/reports/asap7/cca_radio/base/synth_stat.txt \
	  $(WORK_HOME)/reports/asap7/cca_top/outline/synth_stat.txt $(WORK_HOME)/outline_estimate.mk
	diff $(OUTLINE) $(WORK_HOME)/outline_estimate.mk || true

$(RADIO_RESULTS)/1_2_yosys.v: radio-synth

$(TOP_OUTLINE_NETLIST): top-netlist

radio-floorplan: radio-synth $(OUTLINE)
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) floorplan

radio-place: radio-floorplan
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) place

# Each corner's view is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
# RADIO_VIEW_ODB picks the stage (relative to the base results): 3_place.odb
# or 4_1_cts.odb for an early top, the ECO's 6_final.odb (with its extracted
# SPEF) for hand-off.
RADIO_VIEW_ODB ?= ../eco/6_final.odb
RADIO_VIEW_SPEF ?= $(if $(filter %6_final.odb,$(RADIO_VIEW_ODB)),$(RADIO_RESULTS)/$(dir $(RADIO_VIEW_ODB))6_final.spef)

# the final views, written again only when the partition's layout changes,
# and the partition's GDS for the top's
RADIO_FINAL_VIEWS := $(RADIO_VIEWS)/cca_radio_fast.lib
$(RADIO_FINAL_VIEWS): $(WORK_HOME)/results/asap7/cca_radio/eco/6_final.gds
	$(MAKE) --no-print-directory radio-views

$(RADIO_VIEWS)/cca_radio.gds: $(WORK_HOME)/results/asap7/cca_radio/eco/6_final.gds
	mkdir -p $(RADIO_VIEWS)
	cp $< $@

radio-views:
	mkdir -p $(RADIO_VIEWS)
	for corner in slow typical fast; do \
	  $(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) CORNERS=$$corner VIEW_CORNER=$$corner VIEW_DIR=$(RADIO_VIEWS) \
	    VIEW_ODB=$(RADIO_VIEW_ODB) VIEW_SPEF=$(RADIO_VIEW_SPEF) \
	    RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

radio-cts: radio-place
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) cts

radio-grt: radio-cts
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) grt

# Timing ECO after global routing, one corner a session: setup and hold at
# the slow corner, hold in shift at the slow corner (the shift constraints,
# where the stream and cfg_clk trees take scan_clk through their scan muxes),
# then hold at the fast one, in F, in E at the top, and in shift. The ECO variant's 5_1_grt.odb then goes through
# the stock detailed route, fill, final report and GDS (flow/lib/eco.tcl says
# why the rounds no longer run on the routed database).
# Its hold margin is smaller than the tree's 15 ps: with 15, the second
# pass's fast session took 1,910 endpoints and 1,859 buffers for misses of
# at most 25.7 ps. 5 ps covers the few ps by which hold inside a block reads
# worse in flat timing than alone.
ECO_HOLD_MARGIN ?= 5
ECO_RUN = RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl FLOW_VARIANT=eco HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN)
# The top's margins cover what the global route's estimate missed in the
# fourth pass: hold -42 ps and setup -44 ps after extraction, where the
# ECO's last estimates were +10.9 ps and -0.8 ps.
# At FF, 60 ps took over 16,000 endpoints into repair with no look at SS
# setup, so the fast session keeps 25 ps (the F/FF miss was -22 ps).
TOP_ECO_HOLD_MARGIN ?= 60
TOP_ECO_FAST_HOLD_MARGIN ?= 25
TOP_ECO_SETUP_MARGIN ?= 30
TOP_ECO_RUN = RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl FLOW_VARIANT=eco HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  SETUP_SLACK_MARGIN=$(TOP_ECO_SETUP_MARGIN)
ECO_FINISH = FLOW_VARIANT=eco do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

radio-eco: radio-grt
	$(MAKE) --no-print-directory $(WORK_HOME)/results/asap7/cca_radio/eco/6_final.gds

$(WORK_HOME)/results/asap7/cca_radio/eco/6_final.gds: $(RADIO_RESULTS)/5_1_grt.odb
	mkdir -p $(WORK_HOME)/results/asap7/cca_radio/eco
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) $(ECO_RUN) CORNERS=slow ECO_SETUP=1 \
	  ECO_INPUT=../base/5_1_grt.odb ECO_OUTPUT=5_1_slow.odb RUN_LOG_NAME_STEM=eco_slow run
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) $(ECO_RUN) CORNERS=slow ECO_SETUP=0 ECO_SDC=$(CURDIR)/constraints/cca_radio_shift.sdc \
	  ECO_INPUT=5_1_slow.odb ECO_OUTPUT=5_1_shift.odb RUN_LOG_NAME_STEM=eco_shift run
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) $(ECO_RUN) CORNERS=fast ECO_SETUP=0 \
	  ECO_INPUT=5_1_shift.odb ECO_OUTPUT=5_1_fast.odb RUN_LOG_NAME_STEM=eco_fast run
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) $(ECO_RUN) CORNERS=fast ECO_SETUP=0 ECO_SDC=$(CURDIR)/constraints/cca_radio_shift.sdc \
	  ECO_INPUT=5_1_fast.odb ECO_OUTPUT=5_1_grt.odb RUN_LOG_NAME_STEM=eco_shift_fast run
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) $(ECO_FINISH)

radio-report: radio-place
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/lib/report_placed.tcl \
	  RUN_LOG_NAME_STEM=placed_timing run

# top level, with the partition as a macro
# The top reads the partition's views from RADIO_VIEWS, so radio-views runs
# ahead of the top's floorplan.
TOP_CORES ?= $(NUM_CORES)
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) RADIO_VIEWS=$(RADIO_VIEWS) NUM_CORES=$(TOP_CORES)

top: top-place top-report

top-netlist:
	$(TOP_ORFS) FLOW_VARIANT=outline $(TOP_OUTLINE_NETLIST)

top-synth:
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-grt: top-cts
	$(TOP_ORFS) grt

top-eco: top-grt
	$(MAKE) --no-print-directory $(WORK_HOME)/results/asap7/cca_top/eco/6_final.gds
	$(MAKE) --no-print-directory $(WORK_HOME)/results/asap7/cca_top/eco/vt_eco.done

$(WORK_HOME)/results/asap7/cca_top/eco/6_final.gds: $(TOP_RESULTS)/5_1_grt.odb $(RADIO_VIEWS)/cca_radio.gds
	mkdir -p $(WORK_HOME)/results/asap7/cca_top/eco
	$(TOP_ORFS) $(TOP_ECO_RUN) CORNERS=slow ECO_SETUP=1 \
	  ECO_INPUT=../base/5_1_grt.odb ECO_OUTPUT=5_1_slow.odb RUN_LOG_NAME_STEM=eco_slow run
	$(TOP_ORFS) $(TOP_ECO_RUN) CORNERS=slow ECO_SETUP=0 ECO_SDC=$(CURDIR)/constraints/cca_top_shift.sdc \
	  ECO_INPUT=5_1_slow.odb ECO_OUTPUT=5_1_shift.odb RUN_LOG_NAME_STEM=eco_shift run
	$(TOP_ORFS) $(TOP_ECO_RUN) HOLD_SLACK_MARGIN=$(TOP_ECO_FAST_HOLD_MARGIN) CORNERS=fast ECO_SETUP=0 \
	  ECO_INPUT=5_1_shift.odb ECO_OUTPUT=5_1_fast.odb RUN_LOG_NAME_STEM=eco_fast run
	$(TOP_ORFS) $(TOP_ECO_RUN) HOLD_SLACK_MARGIN=$(TOP_ECO_FAST_HOLD_MARGIN) CORNERS=fast ECO_SETUP=0 \
	  ECO_SDC=$(CURDIR)/constraints/cca_top_E.sdc ECO_INPUT=5_1_fast.odb ECO_OUTPUT=5_1_eco_mode.odb \
	  RUN_LOG_NAME_STEM=eco_fast_e run
	$(TOP_ORFS) $(TOP_ECO_RUN) HOLD_SLACK_MARGIN=$(TOP_ECO_FAST_HOLD_MARGIN) CORNERS=fast ECO_SETUP=0 \
	  ECO_SDC=$(CURDIR)/constraints/cca_top_shift.sdc ECO_INPUT=5_1_eco_mode.odb ECO_OUTPUT=5_1_grt.odb \
	  RUN_LOG_NAME_STEM=eco_shift_fast run
	$(TOP_ORFS) $(ECO_FINISH)
	$(MAKE) --no-print-directory top-port-nets

# The threshold ECO rewrites the final files, so its end is marked apart.
$(WORK_HOME)/results/asap7/cca_top/eco/vt_eco.done: $(WORK_HOME)/results/asap7/cca_top/eco/6_final.gds
	$(MAKE) --no-print-directory top-vt-eco
	touch $@

# port net names on the routed top (flow/cca_top/port_nets.tcl)
top-port-nets:
	$(TOP_ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/cca_top/port_nets.tcl RUN_LOG_NAME_STEM=port_nets run

# Threshold-voltage ECO on the routed top (flow/cca_top/vt_eco.tcl): the
# routed database's parasitics, each mode's slacks at both corners as
# guards, setup and slew at slow in F, hold at fast in each mode, then the
# final database, netlist and GDS again. Placement and wires stay as routed.
# The slacks sessions run side by side, one thread each.
VT_ECO_VARIANT ?= eco
VT_ECO_RUN = $(TOP_ORFS) FLOW_VARIANT=$(VT_ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/cca_top/vt_eco.tcl \
  VT_ECO_GUARD_LIST=60 VT_ECO_HOLD_GUARD=15 VT_ECO_SETUP_GUARD=40 VT_ECO_SETUP_MARGIN=10 \
  VT_ECO_HOLD_MARGIN=4 VT_ECO_ROUNDS=6 VT_ECO_SLEW=310
VT_ECO_MODES = F E shift
# Flat timing counts the shift port budgets from the mean arrival over both
# levels' registers and read the AXI4-Lite address inputs about 6 ps worse
# than the top's own timing in the seventh pass, so shift keeps 8 ps.
VT_ECO_SHIFT_HOLD_MARGIN ?= 8

top-vt-eco:
	$(VT_ECO_RUN) CORNERS=slow VT_ECO_STEP=extract VT_ECO_INPUT=6_final.odb RUN_LOG_NAME_STEM=vt_eco_extract run
	pids=""; for corner in slow fast; do for mode in $(VT_ECO_MODES); do \
	  $(VT_ECO_RUN) NUM_CORES=1 CORNERS=$$corner VT_ECO_STEP=slacks VT_ECO_MODE=$$mode VT_ECO_INPUT=6_final.odb \
	    RUN_LOG_NAME_STEM=vt_eco_slacks_$${corner}_$$mode run > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { echo "top-vt-eco: a slacks session failed (logs vt_eco_slacks_*)"; exit 1; }
	$(VT_ECO_RUN) CORNERS=slow VT_ECO_STEP=setup VT_ECO_MODE=F VT_ECO_INPUT=6_final.odb VT_ECO_OUTPUT=6_vt_setup.odb \
	  RUN_LOG_NAME_STEM=vt_eco_setup run
	$(VT_ECO_RUN) CORNERS=fast VT_ECO_STEP=hold VT_ECO_MODE=F VT_ECO_INPUT=6_vt_setup.odb VT_ECO_OUTPUT=6_vt_hold_F.odb \
	  RUN_LOG_NAME_STEM=vt_eco_hold_F run
	$(VT_ECO_RUN) CORNERS=fast VT_ECO_STEP=hold VT_ECO_MODE=E VT_ECO_INPUT=6_vt_hold_F.odb VT_ECO_OUTPUT=6_vt_hold_E.odb \
	  RUN_LOG_NAME_STEM=vt_eco_hold_E run
	$(VT_ECO_RUN) CORNERS=fast VT_ECO_STEP=hold VT_ECO_MODE=shift VT_ECO_INPUT=6_vt_hold_E.odb VT_ECO_OUTPUT=6_vt_hold_shift.odb \
	  VT_ECO_HOLD_MARGIN=$(VT_ECO_SHIFT_HOLD_MARGIN) RUN_LOG_NAME_STEM=vt_eco_hold_shift run
	$(VT_ECO_RUN) CORNERS=slow VT_ECO_STEP=revert VT_ECO_MODE=F VT_ECO_INPUT=6_vt_hold_shift.odb VT_ECO_OUTPUT=6_vt_revert.odb \
	  RUN_LOG_NAME_STEM=vt_eco_revert run
	$(VT_ECO_RUN) CORNERS=slow VT_ECO_STEP=final VT_ECO_INPUT=6_vt_revert.odb RUN_LOG_NAME_STEM=vt_eco_final run
	$(TOP_ORFS) FLOW_VARIANT=$(VT_ECO_VARIANT) do-gds

top-report: top-place
	$(TOP_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/lib/report_placed.tcl RUN_LOG_NAME_STEM=placed_timing run

# timing of any stage, for run records: make stage-report LEVEL=cca_top STAGE=4_1_cts
LEVEL ?= cca_radio
STAGE ?= 4_1_cts
STAGE_SDC ?= $(if $(filter 4_%,$(STAGE)),4_cts.sdc,$(if $(filter 5_% 6_%,$(STAGE)),$(basename $(STAGE)).sdc,3_place.sdc))

stage-report:
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk RADIO_VIEWS=$(RADIO_VIEWS) CORNERS=slow \
	  REPORT_ODB=$(STAGE).odb REPORT_SDC=$(STAGE_SDC) RUN_SCRIPT=$(CURDIR)/flow/lib/report_stage.tcl \
	  RUN_LOG_NAME_STEM=stage_$(STAGE) run

# sign-off of both levels
# Both levels are built to GDS with their ECOs, then the command and the
# project's own checks run, each to the end, and the target fails if any of
# them failed. The partition's sign-off runs beside the top's build. The own
# checks that read the flow's databases and netlists, and the one that reads
# the partition's sign-off, run beside the views and the top's sign-off
# (OWN_CHECKS_BESIDE); the two that read the top's sign-off layout, and the
# check of the hand-off models against their layouts, follow it, side by side
# (OWN_CHECKS_AFTER). Each writes its output to
# build/flow/own-TARGET.log, printed when all have ended. The ECO
# stages and the final views are files, so that a second make signoff goes on
# from the stage that stopped.
RADIO_FINAL := $(WORK_HOME)/results/asap7/cca_radio/eco
TOP_FINAL := $(WORK_HOME)/results/asap7/cca_top/eco
OWN_CHECKS_BESIDE = check-layout scan-shift four-state phase-rtl phase-routed early-ratio
OWN_CHECKS_AFTER = flat-timing switch-netlist model-check
OWN_CHECKS = $(OWN_CHECKS_BESIDE) $(OWN_CHECKS_AFTER)

# one own check, its output kept and its exit status in a file
own-check-%:
	$(MAKE) --no-print-directory $* > $(WORK_HOME)/own-$*.log 2>&1; echo $$? > $(WORK_HOME)/own-$*.status

signoff:
	$(MAKE) --no-print-directory radio-eco
	$(MAKE) --no-print-directory $(RADIO_FINAL_VIEWS)
	$(MAKE) --no-print-directory views-radio
	status=0; \
	( $(MAKE) --no-print-directory signoff-radio > $(WORK_HOME)/signoff-radio.log 2>&1; \
	  echo $$? > $(WORK_HOME)/signoff-radio.status ) & \
	$(MAKE) --no-print-directory top-eco || { echo "make signoff: top-eco failed"; status=1; }; \
	wait; cat $(WORK_HOME)/signoff-radio.log; \
	[ "$$(cat $(WORK_HOME)/signoff-radio.status)" = 0 ] || { echo "make signoff: signoff-radio failed"; status=1; }; \
	rm -f $(WORK_HOME)/own-*.status; \
	for step in $(OWN_CHECKS_BESIDE); do $(MAKE) --no-print-directory own-check-$$step & done; \
	for step in views signoff-top; do \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	for step in $(OWN_CHECKS_AFTER); do $(MAKE) --no-print-directory own-check-$$step & done; \
	wait; \
	for step in $(OWN_CHECKS); do \
	  echo "== make $$step"; cat $(WORK_HOME)/own-$$step.log; \
	  [ "$$(cat $(WORK_HOME)/own-$$step.status 2>/dev/null)" = 0 ] || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures
signoff-radio:
	$(SIGNOFF) run signoff/cca_radio.toml $(SIGNOFF_ARGS)

signoff-top:
	$(SIGNOFF) run signoff/cca_top.toml $(SIGNOFF_ARGS)

# flat timing of both levels together in every mode and corner, on the
# signed-off layouts (build/signoff/NAME/layout and parasitics)
flat-timing:
	scripts/flat_timing.sh

# the early derate of the partition's views in the top's SDCs, against the
# partition's signed-off layout (build/signoff/cca_radio)
early-ratio:
	FLOW_HOME=$(FLOW_HOME) scripts/early_ratio.sh

# each level's Liberty models against its netlist and SPEF in the chip's
# context (build/views, constraints/context)
.PHONY: model-check square-carry
model-check:
	FLOW_HOME=$(FLOW_HOME) scripts/model_check.sh

flat-timing-develop:
	scripts/flat_timing.sh --develop

# scan shift through every chain, the four-state run and the mode-switch
# phase monitor, on the final netlists
RADIO_NETLIST ?= $(RADIO_FINAL)/6_final.v
TOP_NETLIST ?= $(TOP_FINAL)/6_final.v

scan-shift:
	FLOW_HOME=$(FLOW_HOME) SCAN_RADIO_NETLIST=$(RADIO_NETLIST) SCAN_TOP_NETLIST=$(TOP_NETLIST) scripts/scan_shift.sh

four-state:
	FLOW_HOME=$(FLOW_HOME) FOUR_STATE_RADIO_NETLIST=$(RADIO_NETLIST) FOUR_STATE_TOP_NETLIST=$(TOP_NETLIST) scripts/four_state.sh

# top mutant 2 against every square of re_high; level 2 is the bad input
SQUARE_SOURCES = tb/square_carry_tb.sv rtl/cca_radio_multiply.sv rtl/cca_radio_prefix_add.sv \
	rtl/cca_radio_csa.sv rtl/cca_radio_compress.sv
square-carry:
	mkdir -p build/square_carry
	iverilog -g2012 -s square_carry_tb -o build/square_carry/level3.vvp $(SQUARE_SOURCES)
	iverilog -g2012 -s square_carry_tb -P square_carry_tb.LEVEL=2 -o build/square_carry/level2.vvp $(SQUARE_SOURCES)
	vvp -n build/square_carry/level3.vvp | tee build/square_carry/level3.log
	vvp -n build/square_carry/level2.vvp | tee build/square_carry/level2.log
	grep -qx "BENCH PASS" build/square_carry/level3.log
	grep -qx "BENCH FAIL" build/square_carry/level2.log

phase-rtl:
	scripts/phase_check.sh

phase-routed:
	FLOW_HOME=$(FLOW_HOME) PHASE_WORK=$(CURDIR)/build/phase_routed scripts/phase_check.sh $(TOP_NETLIST) $(RADIO_NETLIST)

# Mode switches under traffic on the signed-off netlists of both levels
# (build/signoff/NAME/layout and parasitics): phases, completion within
# 100 ns, and no lost or repeated sample.
# The bad case: SWITCH_CASE=tests/cases/switch_lost_beat scripts/switch_netlist.sh zero
# make signoff runs it without delays and on the RTL. With SDF (slow, fast)
# Icarus spends over an hour placing the delays alone, and folds each wire's
# delay into the cell that it feeds (runs/seventh_pass.rst).
SWITCH_TARGETS ?= zero rtl
switch-netlist:
	FLOW_HOME=$(FLOW_HOME) SWITCH_WORK=$(CURDIR)/build/switch_netlist scripts/switch_netlist.sh $(SWITCH_TARGETS)

# checks
check-floorplan:
	CHECK_LEVEL=cca_radio CHECK_ODB=$(RADIO_RESULTS)/3_place.odb CHECK_CONFIG=$(RADIO_CONFIG) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  CHECK_LEVEL=cca_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=$(TOP_CONFIG) FLOW_HOME=$(FLOW_HOME) \
	    CHECK_LEF="$(RADIO_VIEWS)/cca_radio.lef $(foreach sram,fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)" \
	    $(OPENROAD) -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl; \
	fi

# layout targets that signoff does not measure
# The routed databases are checked. For the placed ones, run
# make check-layout LAYOUT_STAGE=3_place CHECK_UNROUTED=1
LAYOUT_STAGE ?= 6_final
LAYOUT_VARIANT ?= eco
LAYOUT_FAULT_DIR ?= $(WORK_HOME)/layout_faults
SRAM_LEFS = $(foreach sram,fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
CHECK_LAYOUT = FLOW_HOME=$(FLOW_HOME) CHECK_TOP_CONFIG=$(TOP_CONFIG) CHECK_LEF="$(RADIO_VIEWS)/cca_radio.lef $(SRAM_LEFS)" \
  $(OPENROAD) -no_init -no_splash -exit $(CURDIR)/scripts/check_layout.tcl

check-layout:
	CHECK_RADIO_ODB=$(WORK_HOME)/results/asap7/cca_radio/$(LAYOUT_VARIANT)/$(LAYOUT_STAGE).odb \
	  CHECK_TOP_ODB=$(WORK_HOME)/results/asap7/cca_top/$(LAYOUT_VARIANT)/$(LAYOUT_STAGE).odb $(CHECK_LAYOUT)

# Each fault is written into a copy of one level's database, and the check
# must fail on the figure named with it.
LAYOUT_FAULTS = keep_out_cell:cca_top:keep_out_cells keep_out_wire:cca_top:keep_out_signal_routing \
  keep_out_strap:cca_top:keep_out_special_routing slvt:cca_radio:slvt_cca_radio slvt:cca_radio:slvt_block \
  slvt:cca_top:slvt_cca_top channel:cca_top:channel_u_radio0_u_radio1 utilization:cca_radio:utilization_cca_radio

check-layout-faults:
	mkdir -p $(LAYOUT_FAULT_DIR)
	for entry in $(LAYOUT_FAULTS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  radio=$(RADIO_RESULTS)/$(LAYOUT_STAGE).odb; top=$(TOP_RESULTS)/$(LAYOUT_STAGE).odb; \
	  damaged=$(LAYOUT_FAULT_DIR)/$$1_$$2.odb; \
	  if [ $$2 = cca_radio ]; then input=$$radio; radio=$$damaged; else input=$$top; top=$$damaged; fi; \
	  FAULT=$$1 FAULT_ODB=$$input FAULT_OUT=$$damaged $(OPENROAD) -no_init -no_splash -exit \
	    $(CURDIR)/tests/cases/layout_faults/damage.tcl > $(LAYOUT_FAULT_DIR)/$$1_$$2.log 2>&1 || { echo "$$1 in $$2: damage.tcl failed"; exit 1; }; \
	  CHECK_RADIO_ODB=$$radio CHECK_TOP_ODB=$$top $(CHECK_LAYOUT) > $(LAYOUT_FAULT_DIR)/$$1_$$2_$$3.txt 2>&1 \
	    && { echo "$$1 in $$2: check_layout passed"; exit 1; }; \
	  grep -q "^FIGURE $$3 .* FAIL$$" $(LAYOUT_FAULT_DIR)/$$1_$$2_$$3.txt || { echo "$$1 in $$2: $$3 did not fail"; exit 1; }; \
	  echo "$$1 in $$2: $$(grep "^FIGURE $$3 " $(LAYOUT_FAULT_DIR)/$$1_$$2_$$3.txt)"; \
	done
	CHECK_RADIO_ODB=$(LAYOUT_FAULT_DIR)/missing.odb CHECK_TOP_ODB=$(TOP_RESULTS)/$(LAYOUT_STAGE).odb $(CHECK_LAYOUT) \
	  > $(LAYOUT_FAULT_DIR)/missing.txt 2>&1 && { echo "missing database: check_layout passed"; exit 1; }; \
	  echo "missing database: $$(grep ERROR $(LAYOUT_FAULT_DIR)/missing.txt)"

# bump feed points for the top's drop analysis, pasted into signoff/cca_top.toml
bump-sources:
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_OUT=$(WORK_HOME)/bump_sources.toml \
	  $(OPENROAD) -no_init -no_splash -exit $(CURDIR)/scripts/bump_sources.tcl
	cat $(WORK_HOME)/bump_sources.toml

# The top is judged on its placed database once there is one, else on its
# synthesized netlist.
early:
	$(SIGNOFF) run signoff/cca_radio.toml --early $(RADIO_RESULTS)/3_place.odb
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  $(SIGNOFF) run signoff/cca_top.toml --early $(TOP_RESULTS)/3_place.odb; \
	else \
	  $(SIGNOFF) run signoff/cca_top.toml --early $(TOP_OUTLINE_NETLIST); \
	fi

# Coverage joins the quick checks from the RTL freeze on.
signoff-quick:
	$(SIGNOFF) run signoff/cca_radio.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/cca_top.toml --only lock,design,bench,coverage,mutants

validate:
	$(SIGNOFF) validate signoff/cca_radio.toml
	$(SIGNOFF) validate signoff/cca_top.toml

# Both levels are synthesized side by side (the top's netlist serves its
# early check), then the partition is placed and both levels are checked.
ci: validate signoff-quick
	$(MAKE) --no-print-directory -j2 radio-synth top-netlist
	$(MAKE) --no-print-directory radio-place
	$(MAKE) --no-print-directory radio-report early check-floorplan

# layout pictures for runs/: the placed levels, or the routed ones with
# make pictures PICTURE_VARIANT=eco PICTURE_STAGE=6_final PICTURE_NAME=routed
PICTURE_VARIANT ?= base
PICTURE_STAGE ?= 3_place
PICTURE_NAME ?= placed
PICTURE_DIR ?= $(CURDIR)/runs
PICTURE_WORK ?= $(WORK_HOME)/pictures
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64,$(KIT_LEF)/$(sram).lef) $(RADIO_VIEWS)/cca_radio.lef

pictures:
	mkdir -p $(PICTURE_WORK) $(PICTURE_DIR)
	for level in cca_radio cca_top; do \
	  odb=$(WORK_HOME)/results/asap7/$$level/$(PICTURE_VARIANT)/$(PICTURE_STAGE).odb; \
	  [ -f $$odb ] || continue; \
	  DEF_ODB=$$odb DEF_OUT=$(PICTURE_WORK)/$$level.def DEF_FACTS=$(PICTURE_WORK)/$$level.facts \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit $(CURDIR)/flow/lib/write_def.tcl || exit 1; \
	  klayout -zz -rd layout=$(PICTURE_WORK)/$$level.def -rd facts=$(PICTURE_WORK)/$$level.facts -rd lefs="$(PICTURE_LEFS)" \
	    -rd partitions=cca_radio -rd png=$(abspath $(PICTURE_DIR))/$${level}_$(PICTURE_NAME).png \
	    -rd pixels=$$([ $$level = cca_top ] && echo 800 || echo 560) -r $(CURDIR)/flow/lib/picture.py || exit 1; \
	done

clean-flow:
	rm -rf $(WORK_HOME)

# hand-off views of both levels, from their final databases
# GDS, netlist and SPEF are built for chip integration, and LEF, Liberty and
# SDC are the views that it keeps. Each timing model has a session of its own
# (flow/views/timing_model.tcl), the top's in sta on the hand-off netlist with
# the partition's SPEF under each instance. Each mode's SDC is written back
# from the final database at the slow corner and read again alone in sta on
# the final netlist, where it must give the same slacks. Four sessions run at
# a time (VIEW_JOBS), with two threads each (VIEW_CORES). A top model session
# reads its five SPEF files 9 times in shift and 17 times in F and E, to
# measure its tables, and took about 20 and 40 minutes on one thread
# (views-26a).
VIEWS_HOME ?= $(dir $(WORK_HOME))views
VIEW_JOBS ?= 4
VIEW_CORES ?= 2
VIEW_MODES = F E shift
VIEW_CORNERS = slow typical fast
STA_EXE ?= $(shell command -v sta)
RADIO_HANDOFF = $(VIEWS_HOME)/cca_radio
TOP_HANDOFF = $(VIEWS_HOME)/cca_top
RADIO_HANDOFF_REPORTS = $(WORK_HOME)/reports/asap7/cca_radio/eco
TOP_HANDOFF_REPORTS = $(WORK_HOME)/reports/asap7/cca_top/eco
VIEW_SRAM_LIBS = $(foreach sram,fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
VIEW_RUN = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(VIEW_CORES) RADIO_VIEWS=$(RADIO_VIEWS)
RADIO_VIEW_RUN = $(VIEW_RUN) DESIGN_CONFIG=$(RADIO_CONFIG) VIEW_DIR=$(RADIO_HANDOFF) VIEW_MACRO_LIBS=
TOP_VIEW_RUN = $(VIEW_RUN) DESIGN_CONFIG=$(TOP_CONFIG) VIEW_DIR=$(TOP_HANDOFF)
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

# The threshold ECO is the top's last step, and the GDS the partition's.
RADIO_FINAL_DONE = $(RADIO_FINAL)/6_final.gds
TOP_FINAL_DONE = $(TOP_FINAL)/vt_eco.done

level_view_files = $(VIEWS_HOME)/$(1)/$(1).gds $(VIEWS_HOME)/$(1)/$(1).v $(VIEWS_HOME)/$(1)/$(1).lef \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_HOME)/$(1)/$(1)_$(mode).sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_HOME)/$(1)/$(1)_$(mode)_$(corner).lib \
  $(VIEWS_HOME)/$(1)/$(1)_$(mode)_$(corner)_early.lib))
RADIO_VIEW_FILES = $(call level_view_files,cca_radio) $(foreach mode,$(VIEW_MODES),$(RADIO_HANDOFF_REPORTS)/handoff_$(mode).checked)
VIEW_FILES = $(RADIO_VIEW_FILES) $(call level_view_files,cca_top) \
  $(foreach mode,$(VIEW_MODES),$(TOP_HANDOFF_REPORTS)/handoff_$(mode).checked)

.SECONDARY: $(VIEW_FILES)

# The partition's views alone, which make signoff builds ahead of the
# partition's sign-off, since its rebuilt check compares them.
views-radio:
	[ -f $(RADIO_FINAL_DONE) ] || { echo "make views-radio: no $(RADIO_FINAL_DONE) (make signoff builds it)"; exit 1; }
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) $(RADIO_VIEW_FILES)

views:
	for file in $(RADIO_FINAL_DONE) $(TOP_FINAL_DONE); do \
	  [ -f $$file ] || { echo "make views: no $$file, so the final databases are not built (make signoff builds them)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) $(VIEW_FILES)
	find $(RADIO_HANDOFF) $(TOP_HANDOFF) -type f | sort

# GDS and netlists as the flow wrote them
# The top's GDS already holds the partitions' layout, merged in by the flow,
# and the kit's SRAMs have no layout of their own.
$(RADIO_HANDOFF)/cca_radio.gds: $(RADIO_FINAL_DONE)
	mkdir -p $(@D)
	cp $(RADIO_FINAL)/6_final.gds $@

$(TOP_HANDOFF)/cca_top.gds: $(TOP_FINAL_DONE)
	mkdir -p $(@D)
	cp $(TOP_FINAL)/6_final.gds $@

$(RADIO_HANDOFF)/cca_radio.v: $(RADIO_FINAL_DONE)
	mkdir -p $(@D)
	cp $(RADIO_FINAL)/6_final.v $@

# the top's netlist, followed by the partition's module
$(TOP_HANDOFF)/cca_top.v: $(TOP_FINAL_DONE) $(RADIO_FINAL_DONE)
	mkdir -p $(@D)
	cat $(TOP_FINAL)/6_final.v $(RADIO_FINAL)/6_final.v > $@

# abstract and parasitics, with a SPEF for each corner
$(RADIO_HANDOFF)/cca_radio.lef: $(RADIO_FINAL_DONE)
	mkdir -p $(@D)
	$(RADIO_VIEW_RUN) VIEW_CORNERS='$(VIEW_CORNERS)' RUN_SCRIPT=$(CURDIR)/flow/views/layout.tcl \
	  RUN_LOG_NAME_STEM=handoff_layout run

$(TOP_HANDOFF)/cca_top.lef: $(TOP_FINAL_DONE)
	mkdir -p $(@D)
	$(TOP_VIEW_RUN) VIEW_CORNERS='$(VIEW_CORNERS)' RUN_SCRIPT=$(CURDIR)/flow/views/layout.tcl \
	  RUN_LOG_NAME_STEM=handoff_layout run

# timing models, one mode and corner a session (cca_radio_F_slow.lib), each
# session writing the early model beside the late one
$(RADIO_HANDOFF)/cca_radio_%_early.lib: $(RADIO_HANDOFF)/cca_radio_%.lib
	test -f $@

$(TOP_HANDOFF)/cca_top_%_early.lib: $(TOP_HANDOFF)/cca_top_%.lib
	test -f $@

RADIO_MODEL_RUN = $(RADIO_VIEW_RUN) VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
  VIEW_SDC=$(CURDIR)/constraints/cca_radio_$(call view_mode,$*).sdc VIEW_SPEF=$(@D)/cca_radio_$(call view_corner,$*).spef

$(RADIO_HANDOFF)/cca_radio_%.lib: $(RADIO_HANDOFF)/cca_radio.lef
	$(RADIO_MODEL_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/timing_model.tcl RUN_LOG_NAME_STEM=handoff_$* run

# The top's models are written in sta on the hand-off netlist, with the
# partition's SPEF under each of its instances.
TOP_MODEL_RUN = $(TOP_VIEW_RUN) OPENROAD_EXE=$(STA_EXE) VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
  VIEW_SDC=$(CURDIR)/constraints/cca_top_$(call view_mode,$*).sdc VIEW_SPEF=$(@D)/cca_top_$(call view_corner,$*).spef \
  VIEW_NETLIST=$(@D)/cca_top.v VIEW_PARTITIONS='u_radio0 u_radio1 u_radio2 u_radio3' \
  VIEW_PARTITION_SPEF=$(RADIO_HANDOFF)/cca_radio_$(call view_corner,$*).spef VIEW_MACRO_LIBS='$(VIEW_SRAM_LIBS)'

$(TOP_HANDOFF)/cca_top_%.lib: $(TOP_HANDOFF)/cca_top.lef $(TOP_HANDOFF)/cca_top.v $(RADIO_HANDOFF)/cca_radio.lef
	$(TOP_MODEL_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/timing_model.tcl RUN_LOG_NAME_STEM=handoff_$* run

# constraints of each mode, with the database's slacks at the slow corner
$(RADIO_HANDOFF)/cca_radio_%.sdc: $(RADIO_HANDOFF)/cca_radio.lef
	$(RADIO_VIEW_RUN) VIEW_MODE=$* VIEW_CORNER=slow VIEW_SDC=$(CURDIR)/constraints/cca_radio_$*.sdc VIEW_SPEF=$(@D)/cca_radio_slow.spef \
	  VIEW_SLACKS=$(RADIO_HANDOFF_REPORTS)/handoff_$*_database.slacks \
	  RUN_SCRIPT=$(CURDIR)/flow/views/constraints.tcl RUN_LOG_NAME_STEM=handoff_$*_sdc run

$(TOP_HANDOFF)/cca_top_%.sdc: $(TOP_HANDOFF)/cca_top.lef $(RADIO_HANDOFF)/cca_radio_%_slow.lib
	$(TOP_VIEW_RUN) VIEW_MODE=$* VIEW_CORNER=slow VIEW_SDC=$(CURDIR)/constraints/cca_top_$*.sdc VIEW_SPEF=$(@D)/cca_top_slow.spef \
	  VIEW_MACRO_LIBS='$(VIEW_SRAM_LIBS) $(RADIO_HANDOFF)/cca_radio_$*_CORNER.lib' \
	  VIEW_SLACKS=$(TOP_HANDOFF_REPORTS)/handoff_$*_database.slacks \
	  RUN_SCRIPT=$(CURDIR)/flow/views/constraints.tcl RUN_LOG_NAME_STEM=handoff_$*_sdc run

# each written SDC alone in sta on the final netlist
$(RADIO_HANDOFF_REPORTS)/handoff_%.checked: $(RADIO_HANDOFF)/cca_radio_%.sdc
	$(RADIO_VIEW_RUN) OPENROAD_EXE=$(STA_EXE) VIEW_MODE=$* VIEW_CORNER=slow VIEW_SPEF=$(RADIO_HANDOFF)/cca_radio_slow.spef \
	  VIEW_SLACKS=$(@D)/handoff_$*_netlist.slacks \
	  RUN_SCRIPT=$(CURDIR)/flow/views/check_constraints.tcl RUN_LOG_NAME_STEM=handoff_$*_sta run
	diff $(@D)/handoff_$*_database.slacks $(@D)/handoff_$*_netlist.slacks
	cp $(@D)/handoff_$*_netlist.slacks $@

$(TOP_HANDOFF_REPORTS)/handoff_%.checked: $(TOP_HANDOFF)/cca_top_%.sdc
	$(TOP_VIEW_RUN) OPENROAD_EXE=$(STA_EXE) VIEW_MODE=$* VIEW_CORNER=slow VIEW_SPEF=$(TOP_HANDOFF)/cca_top_slow.spef \
	  VIEW_MACRO_LIBS='$(VIEW_SRAM_LIBS) $(RADIO_HANDOFF)/cca_radio_$*_CORNER.lib' VIEW_SLACKS=$(@D)/handoff_$*_netlist.slacks \
	  RUN_SCRIPT=$(CURDIR)/flow/views/check_constraints.tcl RUN_LOG_NAME_STEM=handoff_$*_sta run
	diff $(@D)/handoff_$*_database.slacks $(@D)/handoff_$*_netlist.slacks
	cp $(@D)/handoff_$*_netlist.slacks $@
