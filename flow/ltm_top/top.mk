# ltm_top through the flow, with the eight slices as hardened macros

TOP_DIR = $(BUILD)/ltm_top
TOP_VIEWS ?= $(BUILD)/views
TOP_RESULTS = $(TOP_DIR)/results/asap7/ltm_top/base
TOP_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/ltm_top/config.mk) \
  WORK_HOME=$(abspath $(TOP_DIR)) VIEW_DIR=$(abspath $(TOP_VIEWS))
TOP_SLICE_VIEWS = $(TOP_VIEWS)/ltm_slice.lef $(TOP_VIEWS)/ltm_slice_slow.lib $(TOP_VIEWS)/ltm_slice_typical.lib \
  $(TOP_VIEWS)/ltm_slice_fast.lib

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-ci top-early top-timing top-picture \
  top-route-picture top-views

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

top-grt: top-cts
	$(TOP_ORFS) grt

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

# Timing repair on the routed top, against sign-off's extraction of it, in a flow variant of its own whose
# 6_final.* are the top's final views. The base variant's final database stays as its start. Threshold
# swaps, which change no wire, come first (vt_fix.tcl); only what they leave goes to the repair that places
# and routes new cells (timing_fix.tcl), and only where sign-off's timing groups fail on the swaps' result.
TOP_FIX_RESULTS = $(TOP_DIR)/results/asap7/ltm_top/timingfix
TOP_FINAL = $(TOP_FIX_RESULTS)
TOP_FIX_PARASITICS = $(BUILD)/signoff/top_base_parasitics
# The routed repair reads sign-off's own extraction, so its margins are smaller than the flow's: hold 5 ps, the
# registers that slice outputs feed 10 ps more (for flat timing), and slew 5%.
TOP_FIX_HOLD_MARGIN ?= 5
TOP_FIX_SLICE_HOLD_MARGIN ?= 10
TOP_FIX_SLEW_MARGIN ?= 5
TOP_FIX_SETUP_MARGIN ?= 3
# The threshold swaps' hold target: in run top-J they read hold 0.5 to 0.7 ps worse than sign-off did.
TOP_FIX_VT_HOLD_MARGIN ?= 2
# Whether the routed repair runs after the swaps is sign-off's decision: its slack and electrical groups on
# the swaps' database, in a folder of their own.
TOP_FIX_VT_CHECK = $(BUILD)/signoff/top_vt_check

.PHONY: top-timing-fix
top-timing-fix: top-final
	signoff run signoff/ltm_top.toml --only parasitics -D top_final=$(TOP_RESULTS) -D top_base=$(TOP_RESULTS) \
	  --out $(TOP_FIX_PARASITICS)
	mkdir -p $(TOP_FIX_RESULTS)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FIX_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FIX_RESULTS)/6_final.sdc
	rm -f $(TOP_FIX_RESULTS)/vt_fix.status
	TIMING_FIX_START=$(abspath $(TOP_RESULTS)/6_final.odb) \
	  TIMING_FIX_SPEF=$(abspath $(TOP_FIX_PARASITICS))/parasitics/{corner}.spef \
	  VT_FIX_SETUP_MARGIN=$(TOP_FIX_SETUP_MARGIN) VT_FIX_HOLD_MARGIN=$(TOP_FIX_VT_HOLD_MARGIN) \
	  TIMING_FIX_SLEW_MARGIN=$(TOP_FIX_SLEW_MARGIN) \
	  $(TOP_ORFS) FLOW_VARIANT=timingfix run RUN_LOG_NAME_STEM=vt_fix RUN_SCRIPT=$(abspath flow/ltm_top/vt_fix.tcl)
	grep -qx 'met\|missed' $(TOP_FIX_RESULTS)/vt_fix.status
	rm -rf $(TOP_FIX_RESULTS)/vt_check
	mkdir -p $(TOP_FIX_RESULTS)/vt_check
	ln -s ../6_1_fill.odb $(TOP_FIX_RESULTS)/vt_check/6_final.odb
	signoff run signoff/ltm_top.toml --only parasitics,slack,electrical -D top_final=$(TOP_FIX_RESULTS)/vt_check \
	  -D top_base=$(TOP_RESULTS) --out $(TOP_FIX_VT_CHECK) | tee $(TOP_FIX_RESULTS)/vt_check.log || true
	if grep -q '^FAIL' $(TOP_FIX_RESULTS)/vt_check.log || ! grep -q '^PASS  slack' $(TOP_FIX_RESULTS)/vt_check.log || \
	   ! grep -q '^PASS  electrical' $(TOP_FIX_RESULTS)/vt_check.log; then \
	  cp $(TOP_FIX_RESULTS)/6_1_fill.odb $(TOP_FIX_RESULTS)/vt_fix.odb && \
	  TIMING_FIX_START=$(abspath $(TOP_FIX_RESULTS)/vt_fix.odb) \
	  TIMING_FIX_SPEF=$(abspath $(TOP_FIX_PARASITICS))/parasitics/{corner}.spef \
	  TIMING_FIX_HOLD_MARGIN=$(TOP_FIX_HOLD_MARGIN) TIMING_FIX_SLICE_HOLD_MARGIN=$(TOP_FIX_SLICE_HOLD_MARGIN) \
	  TIMING_FIX_SLEW_MARGIN=$(TOP_FIX_SLEW_MARGIN) TIMING_FIX_ROUTE_DRC=$(abspath $(TOP_DIR)/reports/asap7/ltm_top/base/5_route_drc.rpt) \
	  $(TOP_ORFS) FLOW_VARIANT=timingfix run RUN_LOG_NAME_STEM=timing_fix RUN_SCRIPT=$(abspath flow/ltm_top/timing_fix.tcl) && \
	  $(TOP_ORFS) FLOW_VARIANT=timingfix run RUN_LOG_NAME_STEM=route_markers RUN_SCRIPT=$(abspath flow/ltm_top/route_markers.tcl) && \
	  $(TOP_ORFS) FLOW_VARIANT=timingfix run RUN_LOG_NAME_STEM=grid_cleanup RUN_SCRIPT=$(abspath flow/ltm_top/grid_cleanup.tcl); \
	fi
	$(TOP_ORFS) FLOW_VARIANT=timingfix do-6_report do-gds

# Constraints of every mode on the placed top
top-early: top-place
	signoff run signoff/ltm_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(BUILD)/signoff/top_early

# CI: synthesis, then the constraints on the synthesized netlist
top-ci: top-synth
	signoff run signoff/ltm_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/top_ci

# Setup and hold at the slow corner, or at TOP_CORNER, on the newest top database or on TOP_ODB
TOP_LAST_ODB = $(lastword $(sort $(wildcard $(TOP_RESULTS)/[2-6]_[a-z]*.odb)))
TOP_ODB ?= $(TOP_LAST_ODB)
TOP_CORNER ?= slow

top-timing:
	TOP_ODB=$(abspath $(TOP_ODB)) TOP_CORNER=$(TOP_CORNER) \
	  $(TOP_ORFS) run RUN_LOG_NAME_STEM=timing_$(basename $(notdir $(TOP_ODB)))_$(TOP_CORNER) \
	  RUN_SCRIPT=$(abspath flow/ltm_top/report_timing.tcl)

# Layout picture of the newest placed database
top-picture:
	PICTURE_ODB=$(abspath $(TOP_RESULTS)/3_place.odb) PICTURE_BOXES=$(abspath $(TOP_DIR)/picture_boxes.txt) \
	  openroad -no_init -no_splash -exit flow/ltm_top/picture.tcl
	$(PYTHON_EXE) flow/ltm_top/picture.py $(TOP_DIR)/picture_boxes.txt runs/ltm_top_place.png

# Layout picture of the routed top, cut to 16 colours to keep it small
top-route-picture:
	rm -f $(TOP_DIR)/route_picture.png
	PICTURE_ODB=$(abspath $(TOP_FINAL)/6_final.odb) PICTURE_FILE=$(abspath $(TOP_DIR)/route_picture.png) \
	  PICTURE_PIXELS=1400 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/ltm_top/route_picture.tcl
	convert $(TOP_DIR)/route_picture.png -colors 16 PNG8:runs/ltm_top_route.png

# Views of the final top for chip integration, each Liberty corner in a session of its own
TOP_VIEWS_OUT = $(BUILD)/handoff_views

top-views:
	for view in lef slow typical fast; do \
	  VIEW_ODB=$(abspath $(TOP_FINAL)/6_final.odb) TOP_VIEW_OUT=$(abspath $(TOP_VIEWS_OUT)) VIEW_CORNER=$$view \
	    VIEW_SDC=$(abspath constraints/ltm_top_views.sdc) \
	    $(TOP_ORFS) run RUN_LOG_NAME_STEM=views_$$view RUN_SCRIPT=$(abspath flow/views/top_views.tcl) || exit 1; \
	done

# Clock insertion of the final top at each corner, by part, on sign-off's SPEF (runs/top_clock_tree.rst)
TOP_INSERTION_SPEF ?= $(BUILD)/signoff/ltm_top/parasitics

.PHONY: top-insertion
top-insertion:
	for corner in slow fast; do \
	  INSERTION_ODB=$(abspath $(TOP_FINAL)/6_final.odb) INSERTION_CORNER=$$corner INSERTION_CLOCK=clk \
	    INSERTION_SPEF=$(abspath $(TOP_INSERTION_SPEF))/$$( [ $$corner = slow ] && echo SS || echo FF ).spef \
	    INSERTION_SDC=$(abspath constraints/ltm_top_func.sdc) INSERTION_MACRO_CLOCK_PINS='g_slice*/clk' \
	    INSERTION_GROUPS='slice_pins g_slice* stations g_station* packer u_packer* time u_time_dist* other *' \
	    $(TOP_ORFS) run RUN_LOG_NAME_STEM=insertion_$$corner RUN_SCRIPT=$(abspath scripts/clock/insertion.tcl) \
	    || exit 1; \
	done

# The top's GDS merged again with the slice's GDS, after a slice change that leaves its views as they were
# (the memory supply pads of flow/ltm_slice/supply_pads.tcl)
.PHONY: top-gds
top-gds:
	$(TOP_ORFS) FLOW_VARIANT=timingfix do-gds
