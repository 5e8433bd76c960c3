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
        top-netlist top-synth top-floorplan top-place top-report \
        check-floorplan early signoff-quick validate ci clean-flow pictures

all: radio top

# partition
radio: radio-place radio-views radio-report

radio-synth:
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) synth

# The partition's outline and the top's die follow from both levels'
# synthesized areas.
OUTLINE := $(WORK_HOME)/outline.mk

$(OUTLINE): $(RADIO_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v $(CURDIR)/flow/lib/outline.tcl
	tclsh $(CURDIR)/flow/lib/outline.tcl $(WORK_HOME)/reports/asap7/cca_radio/base/synth_stat.txt \
	  $(WORK_HOME)/reports/asap7/cca_top/base/synth_stat.txt $@

$(RADIO_RESULTS)/1_2_yosys.v: radio-synth

$(TOP_RESULTS)/1_2_yosys.v: top-netlist

radio-floorplan: radio-synth $(OUTLINE)
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) floorplan

radio-place: radio-floorplan
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) place

# Each corner's view is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
radio-views: radio-place
	mkdir -p $(RADIO_VIEWS)
	for corner in slow typical fast; do \
	  $(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) CORNERS=$$corner VIEW_CORNER=$$corner VIEW_DIR=$(RADIO_VIEWS) \
	    RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

radio-report: radio-place
	$(ORFS) DESIGN_CONFIG=$(RADIO_CONFIG) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/lib/report_placed.tcl \
	  RUN_LOG_NAME_STEM=placed_timing run

# top level, with the placed partition as a macro
top: top-place top-report

top-netlist:
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) RADIO_VIEWS=$(RADIO_VIEWS) $(WORK_HOME)/results/asap7/cca_top/base/1_2_yosys.v

top-synth: radio-views
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) RADIO_VIEWS=$(RADIO_VIEWS) synth

top-floorplan: top-synth
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) RADIO_VIEWS=$(RADIO_VIEWS) floorplan

top-place: top-floorplan
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) RADIO_VIEWS=$(RADIO_VIEWS) place

top-report: top-place
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) RADIO_VIEWS=$(RADIO_VIEWS) CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/report_placed.tcl RUN_LOG_NAME_STEM=placed_timing run

# checks
check-floorplan:
	CHECK_LEVEL=cca_radio CHECK_ODB=$(RADIO_RESULTS)/3_place.odb CHECK_CONFIG=$(RADIO_CONFIG) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  CHECK_LEVEL=cca_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=$(TOP_CONFIG) FLOW_HOME=$(FLOW_HOME) \
	    CHECK_LEF="$(RADIO_VIEWS)/cca_radio.lef $(foreach sram,fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)" \
	    $(OPENROAD) -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl; \
	fi

# The top is judged on its placed database once there is one, else on its
# synthesized netlist.
early:
	$(SIGNOFF) run signoff/cca_radio.toml --early $(RADIO_RESULTS)/3_place.odb
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  $(SIGNOFF) run signoff/cca_top.toml --early $(TOP_RESULTS)/3_place.odb; \
	else \
	  $(SIGNOFF) run signoff/cca_top.toml --early $(TOP_RESULTS)/1_2_yosys.v; \
	fi

signoff-quick:
	$(SIGNOFF) run signoff/cca_radio.toml --only lock,design,bench,mutants
	$(SIGNOFF) run signoff/cca_top.toml --only lock,design,bench,mutants

validate:
	$(SIGNOFF) validate signoff/cca_radio.toml
	$(SIGNOFF) validate signoff/cca_top.toml

# Both levels are synthesized side by side (the partition's outline needs
# both areas), then the partition is placed and both levels are checked.
ci: validate signoff-quick
	$(MAKE) --no-print-directory -j2 radio-synth top-netlist
	$(MAKE) --no-print-directory radio-place
	$(MAKE) --no-print-directory radio-report early check-floorplan

# layout pictures of the placed levels, for runs/
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64,$(KIT_LEF)/$(sram).lef) $(RADIO_VIEWS)/cca_radio.lef

pictures:
	for level in cca_radio cca_top; do \
	  odb=$(WORK_HOME)/results/asap7/$$level/base/3_place.odb; \
	  [ -f $$odb ] || continue; \
	  DEF_ODB=$$odb DEF_OUT=$(WORK_HOME)/$$level.def $(OPENROAD) -no_init -no_splash -exit $(CURDIR)/flow/lib/write_def.tcl; \
	  klayout -zz -rd layout=$(WORK_HOME)/$$level.def -rd lefs="$(PICTURE_LEFS)" -rd png=$(CURDIR)/runs/$${level}_placed.png \
	    -rd width=$$([ $$level = cca_top ] && echo 300 || echo 500) -r $(CURDIR)/flow/lib/picture.py || exit 1; \
	done

clean-flow:
	rm -rf $(WORK_HOME)
