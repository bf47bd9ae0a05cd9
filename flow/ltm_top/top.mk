# ltm_top through the flow, with the eight slices as hardened macros

TOP_DIR = $(BUILD)/ltm_top
TOP_VIEWS ?= $(BUILD)/views
TOP_RESULTS = $(TOP_DIR)/results/asap7/ltm_top/base
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/ltm_top/config.mk) \
  WORK_HOME=$(abspath $(TOP_DIR)) VIEW_DIR=$(abspath $(TOP_VIEWS)) \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'
TOP_SLICE_VIEWS = $(TOP_VIEWS)/ltm_slice.lef $(TOP_VIEWS)/ltm_slice_slow.lib $(TOP_VIEWS)/ltm_slice_fast.lib

.PHONY: top-synth top-floorplan top-place top-cts top-route top-ci top-early top-timing top-picture

top-synth: $(TOP_SLICE_VIEWS)
	$(TOP_ORFS) synth

# Die, slice places and regions from the slice's outline
$(TOP_DIR)/floorplan.mk: flow/ltm_top/floorplan.py $(TOP_VIEWS)/ltm_slice.lef
	$(PYTHON) flow/ltm_top/floorplan.py $(TOP_VIEWS)/ltm_slice.lef $(TOP_DIR)

top-floorplan: top-synth $(TOP_DIR)/floorplan.mk
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) route

# Constraints of every mode on the placed top
top-early: top-place
	signoff run signoff/ltm_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(BUILD)/signoff/top_early

# CI: synthesis, then the constraints on the synthesized netlist
top-ci: top-synth
	signoff run signoff/ltm_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/top_ci

# Setup and hold at the slow corner on the newest top database, or on TOP_ODB
TOP_LAST_ODB = $(lastword $(sort $(wildcard $(TOP_RESULTS)/[2-6]_[a-z]*.odb)))
TOP_ODB ?= $(TOP_LAST_ODB)

top-timing:
	TOP_ODB=$(abspath $(TOP_ODB)) $(TOP_ORFS) run RUN_LOG_NAME_STEM=timing_$(basename $(notdir $(TOP_ODB))) \
	  RUN_SCRIPT=$(abspath flow/ltm_top/report_timing.tcl)

# Layout picture of the newest placed database
top-picture:
	PICTURE_ODB=$(abspath $(TOP_RESULTS)/3_place.odb) PICTURE_BOXES=$(abspath $(TOP_DIR)/picture_boxes.txt) \
	  openroad -no_init -no_splash -exit flow/ltm_top/picture.tcl
	$(PYTHON_EXE) flow/ltm_top/picture.py $(TOP_DIR)/picture_boxes.txt runs/ltm_top_place.png
