# ltm_slice through the flow, in $(BUILD)/ltm_slice

SLICE_DIR = $(BUILD)/ltm_slice
SLICE_VARIANT = base
SLICE_RESULTS = $(SLICE_DIR)/results/asap7/ltm_slice/$(SLICE_VARIANT)
SLICE_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/ltm_slice/config.mk) \
  WORK_HOME=$(abspath $(SLICE_DIR)) FLOW_VARIANT=$(SLICE_VARIANT) \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'
SLICE_RUN = $(SLICE_ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(abspath $(2))
SLICE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram7_128x64.lef)

.PHONY: slice-synth slice-outline slice-floorplan slice-place slice-cts slice-grt slice-route slice-final
slice-synth:
	$(SLICE_ORFS) synth

# The outline is fixed at RTL freeze: run this only to size it again.
slice-outline: slice-synth
	$(PYTHON) flow/slice_outline.py $(SLICE_RESULTS)/1_2_yosys.v flow/ltm_slice/outline.mk --lef $(SLICE_LEFS)

slice-floorplan:
	$(SLICE_ORFS) floorplan

slice-place:
	$(SLICE_ORFS) place

slice-cts:
	$(SLICE_ORFS) cts

slice-grt:
	$(SLICE_ORFS) grt

# Detailed routing is most of the run, so it takes more threads than the other stages.
SLICE_ROUTE_CORES = 11

slice-route:
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) route

slice-final:
	$(SLICE_ORFS) finish

# Clock pin repair on the routed database, in a flow variant of its own whose 6_final.* are the slice's final
# views (see clock_fix.tcl). The base variant's final database stays as its start.
SLICE_CLOCK_FIX_RESULTS = $(SLICE_DIR)/results/asap7/ltm_slice/clockfix
SLICE_FINAL = $(SLICE_CLOCK_FIX_RESULTS)
SLICE_CLOCK_FIX_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/ltm_slice/config.mk) \
  WORK_HOME=$(abspath $(SLICE_DIR)) FLOW_VARIANT=clockfix \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

.PHONY: slice-clock-fix
slice-clock-fix: slice-final
	mkdir -p $(SLICE_CLOCK_FIX_RESULTS)
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_CLOCK_FIX_RESULTS)/6_1_fill.sdc
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_CLOCK_FIX_RESULTS)/6_final.sdc
	CLOCK_FIX_START=$(abspath $(SLICE_RESULTS)/6_final.odb) \
	  $(SLICE_CLOCK_FIX_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) run RUN_LOG_NAME_STEM=clock_fix \
	  RUN_SCRIPT=$(abspath flow/ltm_slice/clock_fix.tcl)
	$(MAKE) slice-supply-pads
	rm -f $(SLICE_TIMING_FIX_START)
	$(MAKE) slice-timing-fix

# Memory supply pads (supply_pads.tcl) on the clock pin repair's database, then its final report and GDS. The
# stage adds only what is missing, so it may run again on its own result.
.PHONY: slice-supply-pads
slice-supply-pads:
	test -f $(SLICE_CLOCK_FIX_RESULTS)/6_1_fill.odb
	SUPPLY_PADS_START=$(abspath $(SLICE_CLOCK_FIX_RESULTS)/6_1_fill.odb) \
	  $(SLICE_CLOCK_FIX_ORFS) run RUN_LOG_NAME_STEM=supply_pads RUN_SCRIPT=$(abspath flow/ltm_slice/supply_pads.tcl)
	$(SLICE_CLOCK_FIX_ORFS) do-6_report do-gds

# Timing repair of the routed slice against sign-off's extraction of it, in three rounds, each on the extraction
# of its own start. First timing_fix.tcl: a clock trunk buffer far from its loads moves to their centre, and nets
# near the slew limit are split. Then timing_trim.tcl: hold buffers that the flow's hold repair strung on input
# ports while that trunk's registers were late, and that now only cost setup, are taken out. Then
# timing_repair.tcl: the resizer's setup and hold repair, since the trunk's registers move in time. The stage
# starts from the supply pad stage's result, kept as timing_fix_start.odb so that the stage can be run again
# alone, and ends with the variant's final report and GDS.
SLICE_TIMING_FIX_START = $(SLICE_CLOCK_FIX_RESULTS)/timing_fix_start.odb
SLICE_TIMING_TRIM_START = $(SLICE_CLOCK_FIX_RESULTS)/timing_trim_start.odb
SLICE_TIMING_REPAIR_START = $(SLICE_CLOCK_FIX_RESULTS)/timing_repair_start.odb
SLICE_TIMING_FIX_PARASITICS = $(SLICE_DIR)/timing_fix_parasitics
SLICE_TIMING_TRIM_PARASITICS = $(SLICE_DIR)/timing_trim_parasitics
SLICE_TIMING_REPAIR_PARASITICS = $(SLICE_DIR)/timing_repair_parasitics
# A buffer that drives clock buffers moves when it stands further than this, in um, from their centre. The
# trunk that broke port skew stood 69 um away; the next, 36.5 um (runs/slice_second_read_layout.rst).
SLICE_TIMING_FIX_TRUNK_REACH ?= 40
# Margins of the repair round, in ps, on sign-off's extraction of its start. Flat timing of the top with the
# slices read hold inside each slice 4.8 to 4.9 ps worse than the slice alone, and a 5 ps margin left +3.3 ps
# after routing (flat -1.5 ps); a 10 ps margin left +8.0 ps in a trial (runs/top_second_read.rst).
SLICE_TIMING_REPAIR_SETUP_MARGIN ?= 5
SLICE_TIMING_REPAIR_HOLD_MARGIN ?= 10
# The trim round works on input ports with less setup slack than this, in ps, and keeps at least this much hold
# slack at each corner. Without the round, ev_queue and ev_sojourn asked the top for +87 to +100 ps of setup in
# the slow view (run at ecceafa), against -25 to -66 ps in the views of the run at d288361 with the row centred,
# and the top's ports into the slices missed setup by up to 68 ps.
SLICE_TIMING_TRIM_SETUP ?= 100
SLICE_TIMING_TRIM_HOLD_KEEP ?= 20
.PHONY: slice-timing-fix
slice-timing-fix:
	test -f $(SLICE_TIMING_FIX_START) || cp $(SLICE_CLOCK_FIX_RESULTS)/6_final.odb $(SLICE_TIMING_FIX_START)
	signoff run signoff/ltm_slice.toml --only parasitics -D odb=$(SLICE_TIMING_FIX_START) \
	  --out $(SLICE_TIMING_FIX_PARASITICS)
	TIMING_FIX_START=$(abspath $(SLICE_TIMING_FIX_START)) \
	  TIMING_FIX_SPEF=$(abspath $(SLICE_TIMING_FIX_PARASITICS))/parasitics/{corner}.spef \
	  TIMING_FIX_TRUNK_REACH=$(SLICE_TIMING_FIX_TRUNK_REACH) TIMING_FIX_SLEW_LIMIT=320 TIMING_FIX_SLEW_MARGIN=5 \
	  TIMING_FIX_SLEW_MAX_NETS=4 TIMING_FIX_SLEW_BUFFER=BUFx6f_ASAP7_75t_SL \
	  $(SLICE_CLOCK_FIX_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) run RUN_LOG_NAME_STEM=timing_fix \
	  RUN_SCRIPT=$(abspath flow/ltm_slice/timing_fix.tcl)
	$(SLICE_CLOCK_FIX_ORFS) do-6_report
	cp $(SLICE_CLOCK_FIX_RESULTS)/6_final.odb $(SLICE_TIMING_TRIM_START)
	signoff run signoff/ltm_slice.toml --only parasitics -D odb=$(SLICE_TIMING_TRIM_START) \
	  --out $(SLICE_TIMING_TRIM_PARASITICS)
	TIMING_TRIM_START=$(abspath $(SLICE_TIMING_TRIM_START)) \
	  TIMING_TRIM_SPEF=$(abspath $(SLICE_TIMING_TRIM_PARASITICS))/parasitics/{corner}.spef \
	  TIMING_TRIM_SETUP=$(SLICE_TIMING_TRIM_SETUP) TIMING_TRIM_HOLD_KEEP=$(SLICE_TIMING_TRIM_HOLD_KEEP) \
	  $(SLICE_CLOCK_FIX_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) run RUN_LOG_NAME_STEM=timing_trim \
	  RUN_SCRIPT=$(abspath flow/ltm_slice/timing_trim.tcl)
	$(SLICE_CLOCK_FIX_ORFS) do-6_report
	cp $(SLICE_CLOCK_FIX_RESULTS)/6_final.odb $(SLICE_TIMING_REPAIR_START)
	signoff run signoff/ltm_slice.toml --only parasitics -D odb=$(SLICE_TIMING_REPAIR_START) \
	  --out $(SLICE_TIMING_REPAIR_PARASITICS)
	TIMING_REPAIR_START=$(abspath $(SLICE_TIMING_REPAIR_START)) \
	  TIMING_REPAIR_SPEF=$(abspath $(SLICE_TIMING_REPAIR_PARASITICS))/parasitics/{corner}.spef \
	  TIMING_REPAIR_SETUP_MARGIN=$(SLICE_TIMING_REPAIR_SETUP_MARGIN) TIMING_REPAIR_HOLD_MARGIN=$(SLICE_TIMING_REPAIR_HOLD_MARGIN) \
	  $(SLICE_CLOCK_FIX_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) run RUN_LOG_NAME_STEM=timing_repair \
	  RUN_SCRIPT=$(abspath flow/ltm_slice/timing_repair.tcl)
	$(SLICE_CLOCK_FIX_ORFS) do-6_report do-gds

# CI: the flow through global placement, then constraints, floorplan and early sign-off on that database
SLICE_CI_ODB = $(SLICE_RESULTS)/3_3_place_gp.odb
SLICE_CI_CHECKS = slice-ci-func slice-ci-shift slice-ci-floorplan slice-ci-grid slice-ci-early slice-ci-pads

.PHONY: slice-ci slice-ci-place slice-ci-checks $(SLICE_CI_CHECKS)
slice-ci: slice-ci-place
	$(MAKE) -j4 slice-ci-checks

slice-ci-place:
	$(SLICE_ORFS) place

slice-ci-checks: $(SLICE_CI_CHECKS)

slice-ci-func slice-ci-shift: slice-ci-%:
	SLICE_ODB=$(abspath $(SLICE_CI_ODB)) SLICE_SDC=$(abspath $(or $(SLICE_CI_SDC),constraints/ltm_slice_$*.sdc)) \
	  $(call SLICE_RUN,ci_$*,flow/ltm_slice/check_ci.tcl)

slice-ci-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py $(SLICE_CI_ODB) --config flow/ltm_slice/config.mk \
	  --outline flow/ltm_slice/outline.mk

# Supply connectivity of the floorplan (check_grid.tcl), then on a copy without the VDD strap between the M6
# bands over the macro row, where it must fail on VDD
SLICE_CI_GRID = $(SLICE_DIR)/ci_grid
slice-ci-grid:
	rm -rf $(SLICE_CI_GRID)
	mkdir -p $(SLICE_CI_GRID)
	GRID_ODB=$(abspath $(SLICE_RESULTS)/2_floorplan.odb) openroad -no_splash -exit flow/ltm_slice/check_grid.tcl \
	  > $(SLICE_CI_GRID)/floorplan.log 2>&1 || { cat $(SLICE_CI_GRID)/floorplan.log; exit 1; }
	grep -x 'check_grid: VDD connected' $(SLICE_CI_GRID)/floorplan.log
	grep -x 'check_grid: VSS connected' $(SLICE_CI_GRID)/floorplan.log
	! GRID_ODB=$(abspath $(SLICE_RESULTS)/2_floorplan.odb) GRID_DROP_GAP_STRAP=1 \
	  openroad -no_splash -exit flow/ltm_slice/check_grid.tcl > $(SLICE_CI_GRID)/bad.log 2>&1
	grep 'check_grid: FAIL VDD' $(SLICE_CI_GRID)/bad.log

# The memory supply pad stage on the placed database: it adds a pad under each of the 6,500 vias on the
# memories' rails, a second run on its result adds none, and on the database before the power grid, whose
# memory supply pins have no net, it stops with an error.
SLICE_CI_PADS = $(SLICE_DIR)/ci_pads
slice-ci-pads:
	rm -rf $(SLICE_CI_PADS)
	mkdir -p $(SLICE_CI_PADS)/first $(SLICE_CI_PADS)/second $(SLICE_CI_PADS)/bad
	SUPPLY_PADS_START=$(abspath $(SLICE_CI_ODB)) RESULTS_DIR=$(abspath $(SLICE_CI_PADS)/first) \
	  openroad -no_splash -exit flow/ltm_slice/supply_pads.tcl > $(SLICE_CI_PADS)/first.log 2>&1
	SUPPLY_PADS_START=$(abspath $(SLICE_CI_PADS)/first/6_1_fill.odb) RESULTS_DIR=$(abspath $(SLICE_CI_PADS)/second) \
	  openroad -no_splash -exit flow/ltm_slice/supply_pads.tcl > $(SLICE_CI_PADS)/second.log 2>&1
	grep -x 'supply_pads: 760 memory supply rails, 6500 vias on them, 6500 pads added, 0 already present' \
	  $(SLICE_CI_PADS)/first.log
	grep -x 'supply_pads: 760 memory supply rails, 6500 vias on them, 0 pads added, 6500 already present' \
	  $(SLICE_CI_PADS)/second.log
	! SUPPLY_PADS_START=$(abspath $(SLICE_RESULTS)/2_3_floorplan_tapcell.odb) RESULTS_DIR=$(abspath $(SLICE_CI_PADS)/bad) \
	  openroad -no_splash -exit flow/ltm_slice/supply_pads.tcl > $(SLICE_CI_PADS)/bad.log 2>&1
	grep -q 'supply_pads: .* has no net' $(SLICE_CI_PADS)/bad.log
	test ! -f $(SLICE_CI_PADS)/bad/6_1_fill.odb

slice-ci-early:
	signoff run signoff/ltm_slice.toml --early $(SLICE_CI_ODB) --out $(BUILD)/signoff/slice_early

# Setup at the slow corner on the newest database, or on SLICE_ODB
SLICE_STAGES = 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final
SLICE_LAST_ODB = $(lastword $(wildcard $(SLICE_STAGES:%=$(SLICE_RESULTS)/%.odb)))
SLICE_ODB ?= $(SLICE_LAST_ODB)

.PHONY: slice-timing slice-picture
# On the final database, SLICE_SPEF may name sign-off's extraction (OUT/parasitics/SS.spef).
SLICE_SPEF ?=

slice-timing:
	SLICE_ODB=$(abspath $(SLICE_ODB)) SLICE_SDC=$(abspath constraints/ltm_slice_func.sdc) SLICE_SPEF=$(SLICE_SPEF) \
	  $(call SLICE_RUN,timing_$(basename $(notdir $(SLICE_ODB))),flow/ltm_slice/report_timing.tcl)

SLICE_PICTURE ?= runs/ltm_slice_place.png

# The picture is cut to 16 colours, which keeps it near 100 kB.
slice-picture:
	rm -f $(SLICE_DIR)/picture.png
	SLICE_ODB=$(abspath $(SLICE_ODB)) PICTURE_FILE=$(abspath $(SLICE_DIR)/picture.png) PICTURE_PIXELS=900 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/ltm_slice/picture.tcl
	convert $(SLICE_DIR)/picture.png -colors 16 PNG8:$(SLICE_PICTURE)

# Views for the top from the newest slice database
SLICE_VIEW_ODB = $(or $(wildcard $(SLICE_FINAL)/6_final.odb),$(SLICE_LAST_ODB))
SLICE_VIEW_DIR = $(BUILD)/views

.PHONY: slice-views
slice-views:
	@test -n "$(SLICE_VIEW_ODB)" || (echo "slice-views: no slice database in $(SLICE_RESULTS)"; exit 1)
	for view in lef slow typical fast; do \
	  VIEW_ODB=$(abspath $(SLICE_VIEW_ODB)) VIEW_DIR=$(abspath $(SLICE_VIEW_DIR)) VIEW_CORNER=$$view \
	    VIEW_SDC=$(abspath constraints/ltm_slice_views.sdc) \
	    $(call SLICE_RUN,views_$$view,flow/views/slice_views.tcl) || exit 1; \
	done
	printf '%s\n' "ltm_slice views from $(SLICE_VIEW_ODB), written $$(date -u '+%Y-%m-%d %H:%M UTC')." \
	  "Each Liberty view was written in a session with only its own corner loaded, from an SDC without" \
	  "driving cell, load or derate. Clocks are ideal before the clock tree and propagated from it on, and" \
	  "parasitics are estimated from placement until the routed database has its SPEF." \
	  "The LEF blocks M1 to M5 and M6 over the whole slice except the two M6 bands reserved for the switch." \
	  > $(SLICE_VIEW_DIR)/README.txt

# Clock insertion of the final slice at each corner, on sign-off's SPEF (runs/top_clock_tree.rst)
SLICE_INSERTION_SPEF ?= $(BUILD)/signoff/ltm_slice/parasitics

.PHONY: slice-insertion
slice-insertion:
	for corner in slow fast; do \
	  INSERTION_ODB=$(abspath $(SLICE_FINAL)/6_final.odb) INSERTION_CORNER=$$corner INSERTION_CLOCK=clk \
	    INSERTION_SPEF=$(abspath $(SLICE_INSERTION_SPEF))/$$( [ $$corner = slow ] && echo SS || echo FF ).spef \
	    INSERTION_SDC=$(abspath constraints/ltm_slice_func.sdc) INSERTION_MACRO_CLOCK_PINS='*/clk */rclk */wclk' \
	    INSERTION_GROUPS='registers *' \
	    $(SLICE_CLOCK_FIX_ORFS) run RUN_LOG_NAME_STEM=insertion_$$corner RUN_SCRIPT=$(abspath scripts/clock/insertion.tcl) \
	    || exit 1; \
	done
