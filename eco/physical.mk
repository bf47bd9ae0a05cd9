# Overflow ECO: the patched RTL synthesized, its functional patch placed and routed on the signed-off slice,
# then the signed-off top on the changed slice's views

ECO_DONT_USE = '*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'
# Thread counts of the eighth form's layout, timing and slew stages (runs/slice_eco.rst). Detailed routing gives
# another result on another count, and its guide order is not repeatable either (runs/release.rst).
ECO_THREADS ?= 8
ECO_ROUTE_THREADS ?= 12

# Synthesis of the patched sources with the slice flow's settings, once mapped and once as generic gates
ECO_SYNTH_DIR = $(BUILD)/eco_synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH_DIR)/results/asap7/ltm_slice
ECO_VERILOG = $(foreach file,$(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
  designs/ltm_slice_eco.json),$(abspath $(file)))
ECO_SYNTH_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/ltm_slice/config.mk) \
  WORK_HOME=$(abspath $(ECO_SYNTH_DIR)) 'VERILOG_FILES=$(ECO_VERILOG)' DONT_USE_CELLS=$(ECO_DONT_USE)

# The slice ECO in a work folder of its own, starting from the signed-off slice and sign-off's extraction of it
ECO_SLICE_START ?= $(SLICE_CLOCK_FIX_RESULTS)/6_final.odb
ECO_SLICE_PARASITICS ?= $(BUILD)/signoff/ltm_slice/parasitics
ECO_SLICE_DIR = $(BUILD)/ltm_slice_eco
ECO_SLICE_INPUTS = $(ECO_SLICE_DIR)/start
ECO_SLICE_ROUTED = $(ECO_SLICE_DIR)/results/asap7/ltm_slice/overflow
ECO_SLICE_RESULTS = $(ECO_SLICE_DIR)/results/asap7/ltm_slice/overflowfix
ECO_SLICE_LOGS = $(ECO_SLICE_DIR)/logs/asap7/ltm_slice/overflowfix
ECO_SLICE_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/ltm_slice/config.mk) \
  WORK_HOME=$(abspath $(ECO_SLICE_DIR)) FLOW_VARIANT=overflow DONT_USE_CELLS=$(ECO_DONT_USE) NUM_CORES=$(ECO_THREADS)
ECO_SLICE_RUN = $(ECO_SLICE_ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(abspath $(2))
# The timing repair on the routed ECO, in a variant of its own whose 6_final.* are the changed slice's
ECO_FIX_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/ltm_slice/config.mk) \
  WORK_HOME=$(abspath $(ECO_SLICE_DIR)) FLOW_VARIANT=overflowfix DONT_USE_CELLS=$(ECO_DONT_USE) NUM_CORES=$(ECO_THREADS)
ECO_FIX_RUN = $(ECO_FIX_ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(abspath $(2))

.PHONY: slice-overflow-eco eco-slice-synth eco-slice-patch eco-slice-layout eco-slice-timing eco-slice-report
slice-overflow-eco: eco-slice-layout
	$(MAKE) eco-slice-timing
	$(MAKE) eco-slice-touchup
	$(MAKE) eco-slice-slew
	$(MAKE) eco-slice-hold
	$(MAKE) eco-slice-report

eco-slice-synth: eco-sources
	$(ECO_SYNTH_ORFS) FLOW_VARIANT=overflow do-yosys-canonicalize do-yosys
	$(ECO_SYNTH_ORFS) FLOW_VARIANT=overflow_logic SYNTH_SCRIPT=$(abspath eco/logic_synth.tcl) \
	  do-yosys-canonicalize do-yosys

# The patch's logic is mapped for the fewest cells (ABC's area-oriented mapping with structural choices): with
# the flow's delay script the fifth form's patch took 1,121 cells, with this one 897 (868 logic cells and 29
# registers; runs/slice_eco.rst). Its paths start at registers, and the timing stage repairs them.
ECO_PATCH_ABC_SCRIPT = eco/patch_abc.script

# z3's limit, in ms, on each call of the patch's equivalence proof. An undecided call stops the stage; under a load
# of about 20 the old 20 s left 8 endpoints undecided, and with 120 s the patch came out byte for byte the same
# (runs/release.rst), so make gives 120 s. The limit decides only whether a proof ends, never its answer.
ECO_PROOF_TIMEOUT_MS ?= 120000

# Sign-off's parasitics are copied first, since the next sign-off run of the slice empties their folder.
eco-slice-patch: eco-slice-synth
	test -f $(ECO_SLICE_START) -a -f $(ECO_SLICE_PARASITICS)/SS.spef -a -f $(ECO_SLICE_PARASITICS)/FF.spef
	rm -rf $(ECO_SLICE_INPUTS)
	mkdir -p $(ECO_SLICE_INPUTS)
	cp $(ECO_SLICE_PARASITICS)/SS.spef $(ECO_SLICE_PARASITICS)/FF.spef $(ECO_SLICE_INPUTS)/
	ECO_START_NETLIST=$(abspath $(dir $(ECO_SLICE_START))6_final.v) \
	  ECO_SYNTH_NETLIST=$(abspath $(ECO_SYNTH_RESULTS)/overflow_logic/1_2_yosys.v) \
	  ECO_SYNTH_LOG=$(abspath $(ECO_SYNTH_DIR)/logs/asap7/ltm_slice/overflow/1_2_yosys.log) \
	  ECO_PATCH=$(abspath $(ECO_SLICE_INPUTS)/overflow.patch) ECO_IGNORE_PORTS='scan_out*' \
	  ECO_PATCH_ABC_SCRIPT=$(abspath $(ECO_PATCH_ABC_SCRIPT)) ECO_PROOF_TIMEOUT_MS=$(ECO_PROOF_TIMEOUT_MS) \
	  $(call ECO_SLICE_RUN,netlist_patch,eco/netlist_patch.py)

# A new register further than this, in um, from the clock pins of every leaf of its clock with room moves
# beside the nearest one (eco/slice_eco.tcl)
ECO_LEAF_REACH ?= 20

eco-slice-layout: eco-slice-patch
	rm -f $(ECO_SLICE_ROUTED)/6_*
	ECO_LEAF_REACH=$(ECO_LEAF_REACH) ECO_START=$(abspath $(ECO_SLICE_START)) ECO_PATCH=$(abspath $(ECO_SLICE_INPUTS)/overflow.patch) \
	  ECO_SLOW_SPEF=$(abspath $(ECO_SLICE_INPUTS)/SS.spef) ECO_FAST_SPEF=$(abspath $(ECO_SLICE_INPUTS)/FF.spef) \
	  ECO_SDC=$(abspath eco/flow.sdc) $(call ECO_SLICE_RUN,slice_eco,eco/slice_eco.tcl)
	$(call ECO_SLICE_RUN,route,eco/route.tcl) NUM_CORES=$(ECO_ROUTE_THREADS)
	$(ECO_SLICE_ORFS) do-6_report do-gds

# Timing repair of the routed ECO against sign-off's extraction of it, at both corners. It starts from the
# routed variant and writes its own, so that it can be run again alone.
ECO_TIMING_MARGIN ?= 5
# Hold at each of the slice's inputs is repaired to the signed-off slice's slack less this, in ps, so that the
# top's margin for flat timing stays (eco/input_hold.tcl, eco/slice_timing.tcl)
ECO_INPUT_HOLD_TOLERANCE ?= 1
# The timing stage's hold margin, in ps, for every endpoint, and how far each input's target is set below the
# signed-off slack less the tolerance (eco/slice_timing.tcl: 2 gives the eighth form, 0 the seventh)
ECO_HOLD_MARGIN ?= 2
ECO_INPUT_TARGET_MARGIN ?= 2
ECO_INPUT_HOLD_FILE = $(ECO_SLICE_INPUTS)/input_hold.txt
# Growth of a signed-off net's half-perimeter, in um, above which its new loads take a tap buffer
ECO_TAP_GROWTH ?= 20
ECO_ROUTED_PARASITICS = $(ECO_SLICE_DIR)/routed_parasitics

eco-slice-timing:
	test -f $(ECO_SLICE_ROUTED)/6_final.odb
	signoff run signoff/ltm_slice_eco.toml --only parasitics -D odb=$(ECO_SLICE_ROUTED)/6_final.odb \
	  --out $(ECO_ROUTED_PARASITICS)
	rm -rf $(ECO_SLICE_RESULTS)
	mkdir -p $(ECO_SLICE_RESULTS)
	cp $(ECO_SLICE_ROUTED)/6_final.sdc $(ECO_SLICE_RESULTS)/6_1_fill.sdc
	cp $(ECO_SLICE_ROUTED)/6_final.sdc $(ECO_SLICE_RESULTS)/6_final.sdc
	ECO_START=$(abspath $(ECO_SLICE_START)) ECO_START_CELLS=$(abspath $(ECO_SLICE_INPUTS)/start_cells.txt) \
	  $(call ECO_FIX_RUN,start_cells,eco/start_cells.py)
	ECO_START=$(abspath $(ECO_SLICE_START)) ECO_START_SPEF=$(abspath $(ECO_SLICE_INPUTS))/{corner}.spef \
	  ECO_SDC=$(abspath eco/flow.sdc) ECO_INPUT_HOLD_FILE=$(abspath $(ECO_INPUT_HOLD_FILE)) \
	  $(call ECO_FIX_RUN,input_hold,eco/input_hold.tcl)
	ECO_START_CELLS=$(abspath $(ECO_SLICE_INPUTS)/start_cells.txt) \
	ECO_TIMING_START=$(abspath $(ECO_SLICE_ROUTED)/6_final.odb) \
	  ECO_TIMING_SPEF=$(abspath $(ECO_ROUTED_PARASITICS))/parasitics/{corner}.spef \
	  ECO_TIMING_MARGIN=$(ECO_TIMING_MARGIN) ECO_INPUT_HOLD_TOLERANCE=$(ECO_INPUT_HOLD_TOLERANCE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_INPUT_TARGET_MARGIN=$(ECO_INPUT_TARGET_MARGIN) ECO_INPUT_HOLD_FILE=$(abspath $(ECO_INPUT_HOLD_FILE)) ECO_TAP_GROWTH=$(ECO_TAP_GROWTH) \
	  ECO_SDC=$(abspath eco/flow.sdc) \
	  $(call ECO_FIX_RUN,slice_timing,eco/slice_timing.tcl) NUM_CORES=$(ECO_ROUTE_THREADS)
	$(ECO_FIX_ORFS) do-6_report do-gds
	cp $(ECO_SLICE_RESULTS)/6_final.odb $(ECO_SLICE_RESULTS)/timing_routed.odb

# The timing stage keeps its database when detailed routing leaves markers; this resumes it there with the
# marker repair that the stage now runs itself (eco/route_resume.tcl).
.PHONY: eco-slice-timing-resume
eco-slice-timing-resume:
	test -f $(ECO_SLICE_RESULTS)/slice_timing_markers.odb
	$(call ECO_FIX_RUN,route_resume,eco/route_resume.tcl) NUM_CORES=$(ECO_ROUTE_THREADS)
	$(ECO_FIX_ORFS) do-6_report do-gds
	cp $(ECO_SLICE_RESULTS)/6_final.odb $(ECO_SLICE_RESULTS)/timing_routed.odb

# Setup repaired by threshold swaps alone on the timing stage's routed database, against sign-off's extraction
# of it, so that no wire changes (eco/slice_touchup.tcl); then the final report and GDS again. It starts from
# the timing stage's copy, so that it can be run again alone.
# Setup margin, in ps, of the touch-up on sign-off's own extraction
ECO_TOUCHUP_MARGIN ?= 3
ECO_TIMING_PARASITICS = $(ECO_SLICE_DIR)/timing_parasitics
.PHONY: eco-slice-touchup
eco-slice-touchup:
	test -f $(ECO_SLICE_RESULTS)/timing_routed.odb -a -f $(ECO_INPUT_HOLD_FILE)
	rm -f $(ECO_SLICE_RESULTS)/touchup.odb
	signoff run signoff/ltm_slice_eco.toml --only parasitics -D odb=$(ECO_SLICE_RESULTS)/timing_routed.odb \
	  --out $(ECO_TIMING_PARASITICS)
	for phase in find apply; do \
	  ECO_SWAP_PHASE=$$phase ECO_SWAP_LIST=$(abspath $(ECO_SLICE_DIR)/touchup_swaps.txt) \
	  ECO_TOUCHUP_START=$(abspath $(ECO_SLICE_RESULTS)/timing_routed.odb) \
	  ECO_TOUCHUP_SPEF=$(abspath $(ECO_TIMING_PARASITICS))/parasitics/{corner}.spef \
	  ECO_TOUCHUP_MARGIN=$(ECO_TOUCHUP_MARGIN) ECO_INPUT_HOLD_TOLERANCE=$(ECO_INPUT_HOLD_TOLERANCE) \
	  ECO_INPUT_HOLD_FILE=$(abspath $(ECO_INPUT_HOLD_FILE)) ECO_SDC=$(abspath eco/flow.sdc) \
	    $(call ECO_FIX_RUN,slice_touchup_$$phase,eco/slice_touchup.tcl) || exit 1; \
	done
	$(ECO_FIX_ORFS) do-6_report do-gds

# Slew repair after the touch-up: each net whose loads come within ECO_SLEW_MARGIN ps of the cells' 320 ps
# limit gives its far half of loads to a new buffer, and only those nets are routed again
# (eco/slice_slew_fix.tcl). It starts from the touch-up's result, kept as touchup.odb, so that it can be run
# again alone.
ECO_SLEW_LIMIT ?= 320
ECO_SLEW_MARGIN ?= 5
ECO_SLEW_MAX_NETS ?= 4
ECO_SLEW_BUFFER ?= BUFx6f_ASAP7_75t_SL
ECO_TOUCHUP_PARASITICS = $(ECO_SLICE_DIR)/touchup_parasitics
.PHONY: eco-slice-slew
eco-slice-slew:
	test -f $(ECO_SLICE_RESULTS)/6_final.odb
	rm -f $(ECO_SLICE_RESULTS)/hold_start.odb
	test -f $(ECO_SLICE_RESULTS)/touchup.odb || cp $(ECO_SLICE_RESULTS)/6_final.odb $(ECO_SLICE_RESULTS)/touchup.odb
	signoff run signoff/ltm_slice_eco.toml --only parasitics -D odb=$(ECO_SLICE_RESULTS)/touchup.odb \
	  --out $(ECO_TOUCHUP_PARASITICS)
	ECO_SLEW_START=$(abspath $(ECO_SLICE_RESULTS)/touchup.odb) \
	  ECO_SLEW_SPEF=$(abspath $(ECO_TOUCHUP_PARASITICS))/parasitics/{corner}.spef ECO_SDC=$(abspath eco/flow.sdc) \
	  ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SLEW_MAX_NETS=$(ECO_SLEW_MAX_NETS) \
	  ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
	  $(call ECO_FIX_RUN,slice_slew_fix,eco/slice_slew_fix.tcl) NUM_CORES=$(ECO_ROUTE_THREADS)
	$(MAKE) eco-slice-supply-pads

# The memory supply pads of the signed-off slice (flow/ltm_slice/supply_pads.tcl) on the slew stage's result,
# then the final report and GDS. The ECO starts from a slice that has them, so the stage finds them present;
# on a slice ECO built from a start without them, it adds them.
.PHONY: eco-slice-supply-pads
eco-slice-supply-pads:
	test -f $(ECO_SLICE_RESULTS)/6_1_fill.odb
	SUPPLY_PADS_START=$(abspath $(ECO_SLICE_RESULTS)/6_1_fill.odb) \
	  $(call ECO_FIX_RUN,supply_pads,flow/ltm_slice/supply_pads.tcl)
	$(ECO_FIX_ORFS) do-6_report do-gds

# Last hold repair on the slew stage's result against sign-off's extraction of it, to ECO_HOLD_FIX_MARGIN (ps),
# without breaking setup (eco/slice_hold_fix.tcl), then the supply pads, final report and GDS. It starts from the
# slew stage's result, kept as hold_start.odb, so that it can be run again alone. The margin leaves room for
# flat timing, which read hold inside the slices about 4.9 ps worse than a slice alone (runs/top_second_read.rst);
# the stage ran with 2 ps on the ECO of record, and has not run with 8.
ECO_HOLD_FIX_MARGIN ?= 8
ECO_HOLD_PARASITICS = $(ECO_SLICE_DIR)/hold_parasitics
.PHONY: eco-slice-hold
eco-slice-hold:
	test -f $(ECO_SLICE_RESULTS)/6_final.odb
	test -f $(ECO_SLICE_RESULTS)/hold_start.odb || cp $(ECO_SLICE_RESULTS)/6_final.odb $(ECO_SLICE_RESULTS)/hold_start.odb
	signoff run signoff/ltm_slice_eco.toml --only parasitics -D odb=$(ECO_SLICE_RESULTS)/hold_start.odb \
	  --out $(ECO_HOLD_PARASITICS)
	ECO_HOLD_START=$(abspath $(ECO_SLICE_RESULTS)/hold_start.odb) \
	  ECO_HOLD_SPEF=$(abspath $(ECO_HOLD_PARASITICS))/parasitics/{corner}.spef ECO_SDC=$(abspath eco/flow.sdc) \
	  ECO_HOLD_FIX_MARGIN=$(ECO_HOLD_FIX_MARGIN) \
	  $(call ECO_FIX_RUN,slice_hold_fix,eco/slice_hold_fix.tcl) NUM_CORES=$(ECO_ROUTE_THREADS)
	$(MAKE) eco-slice-supply-pads

# Instances changed against the signed-off slice, and the bank loop's slack before and after at the slow
# corner, each on its own extraction: sign-off's of the start, the final report's of the ECO.
ECO_CHANGE_LIMIT_PCT = 3
# After the ECO: sign-off's extraction of the changed slice once it has run, else the final report's
ECO_SLICE_SIGNOFF = $(ECO_SLICE_DIR)/signoff
ECO_SLICE_AFTER_SPEF = $(or $(wildcard $(ECO_SLICE_SIGNOFF)/parasitics/SS.spef),$(ECO_SLICE_RESULTS)/6_final.spef)
ECO_SLICE_REPORT = $(ECO_SLICE_DIR)/overflow_report.txt
# Nets whose capacitance at the slow corner grew by more than this ratio and this many fF against sign-off's
# extraction of the start are listed (eco/grown_nets.py)
ECO_GROWN_RATIO ?= 1.5
ECO_GROWN_FF ?= 5
ECO_GROWN_NETS = $(ECO_SLICE_DIR)/grown_nets.txt

# The report reads the finished layout only, so it may be run again on its own.
eco-slice-report:
	test -f $(ECO_SLICE_RESULTS)/6_final.odb -a -f $(ECO_SLICE_RESULTS)/6_final.spef -a -f $(ECO_SLICE_INPUTS)/SS.spef
	SLICE_ODB=$(abspath $(ECO_SLICE_START)) SLICE_SPEF=$(abspath $(ECO_SLICE_INPUTS)/SS.spef) \
	  SLICE_SDC=$(abspath constraints/ltm_slice_func.sdc) \
	  $(call ECO_FIX_RUN,timing_before,flow/ltm_slice/report_timing.tcl)
	SLICE_ODB=$(abspath $(ECO_SLICE_RESULTS)/6_final.odb) SLICE_SPEF=$(abspath $(ECO_SLICE_AFTER_SPEF)) \
	  SLICE_SDC=$(abspath constraints/ltm_slice_func.sdc) \
	  $(call ECO_FIX_RUN,timing_after,flow/ltm_slice/report_timing.tcl)
	$(PYTHON) eco/grown_nets.py $(ECO_SLICE_INPUTS)/SS.spef $(ECO_SLICE_AFTER_SPEF) $(ECO_GROWN_RATIO) $(ECO_GROWN_FF) \
	  $(ECO_GROWN_NETS) > $(ECO_SLICE_DIR)/grown_nets.log
	rm -f $(ECO_SLICE_DIR)/changes.fail
	ECO_START=$(abspath $(ECO_SLICE_START)) ECO_FINAL=$(abspath $(ECO_SLICE_RESULTS)/6_final.odb) \
	  ECO_CHANGE_LIMIT_PCT=$(ECO_CHANGE_LIMIT_PCT) ECO_CHANGE_REPORT=$(abspath $(ECO_SLICE_DIR)/changes.txt) \
	  $(call ECO_FIX_RUN,count_changes,eco/count_changes.py) || echo over > $(ECO_SLICE_DIR)/changes.fail
	{ echo "Overflow ECO on the signed-off slice"; echo; echo "Patch"; cat $(ECO_SLICE_INPUTS)/overflow.patch.txt; \
	  echo; echo "Instances"; cat $(ECO_SLICE_DIR)/changes.txt; echo; \
	  echo "Nets"; cat $(ECO_SLICE_DIR)/grown_nets.log; head -20 $(ECO_GROWN_NETS); echo; \
	  echo "Slow corner, func mode, before on sign-off's SPEF of the start, after on $(ECO_SLICE_AFTER_SPEF)"; \
	  for when in before after; do \
	    grep -E '^(worst slack|tns|timing: (bank loop|[0-9]+ failing))' $(ECO_SLICE_LOGS)/timing_$$when.log \
	      | sed "s/^/$$when: /"; \
	  done; } > $(ECO_SLICE_REPORT)
	@for when in before after; do \
	  grep -q '^timing: bank loop .*worst slack' $(ECO_SLICE_LOGS)/timing_$$when.log || \
	    { echo "eco-slice-report: no bank loop slack in timing_$$when.log"; exit 1; }; \
	done
	cat $(ECO_SLICE_REPORT)
	@test ! -f $(ECO_SLICE_DIR)/changes.fail || { echo "eco-slice-report: more than $(ECO_CHANGE_LIMIT_PCT)% of the instances changed"; exit 1; }

# The top: the ECO slice's views, each Liberty corner in a session of its own, then the signed-off top timed
# and repaired only where the new views need it, and its GDS merged with the ECO slice's
ECO_TOP_START ?= $(TOP_FINAL)/6_final.odb
# Whether the top's ECO repairs and routes the top again where the slices' paths miss (eco/top_eco.tcl)
ECO_TOP_REPAIR ?= 1
# Setup margin, in ps, of the top's threshold swaps
ECO_TOP_SWAP_MARGIN ?= 3
# Sign-off's extraction of the signed-off top, one file a corner ({corner} becomes SS or FF)
ECO_TOP_SPEF ?= $(BUILD)/signoff/ltm_top/parasitics/{corner}.spef
ECO_TOP_DIR = $(BUILD)/ltm_top_eco
ECO_TOP_VIEWS = $(ECO_TOP_DIR)/views
ECO_TOP_RESULTS = $(ECO_TOP_DIR)/results/asap7/ltm_top/overflow
ECO_TOP_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/ltm_top/config.mk) \
  WORK_HOME=$(abspath $(ECO_TOP_DIR)) FLOW_VARIANT=overflow VIEW_DIR=$(abspath $(ECO_TOP_VIEWS)) NUM_CORES=$(ECO_THREADS) \
  ADDITIONAL_GDS=$(abspath $(ECO_SLICE_RESULTS)/6_final.gds)

.PHONY: top-overflow-eco eco-slice-views
eco-slice-views:
	test -f $(ECO_SLICE_RESULTS)/6_final.odb -a -f $(ECO_SLICE_RESULTS)/6_final.spef
	for view in lef slow typical fast; do \
	  VIEW_ODB=$(abspath $(ECO_SLICE_RESULTS)/6_final.odb) VIEW_DIR=$(abspath $(ECO_TOP_VIEWS)) VIEW_CORNER=$$view \
	    VIEW_SDC=$(abspath constraints/ltm_slice_views.sdc) \
	    $(call ECO_SLICE_RUN,views_$$view,flow/views/slice_views.tcl) || exit 1; \
	done
	printf '%s\n' "ltm_slice views of the overflow ECO, from $(ECO_SLICE_RESULTS)/6_final.odb and its SPEF." \
	  "Each Liberty view was written in a session with only its own corner loaded." > $(ECO_TOP_VIEWS)/README.txt

top-overflow-eco: eco-slice-views
	test -f $(ECO_TOP_START)
	rm -f $(ECO_TOP_RESULTS)/6_*
	test -f $(subst {corner},SS,$(ECO_TOP_SPEF)) -a -f $(subst {corner},FF,$(ECO_TOP_SPEF))
	for phase in find apply; do \
	  ECO_SWAP_PHASE=$$phase ECO_SWAP_LIST=$(abspath $(ECO_TOP_DIR)/top_swaps.txt) \
	  ECO_TOP_START=$(abspath $(ECO_TOP_START)) ECO_TOP_SLICE_LEF=$(abspath $(ECO_TOP_VIEWS)/ltm_slice.lef) \
	  ECO_TOP_SPEF=$(abspath $(ECO_TOP_SPEF)) \
	  ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_TOP_REPAIR=$(ECO_TOP_REPAIR) ECO_TOP_SWAP_MARGIN=$(ECO_TOP_SWAP_MARGIN) \
	    $(ECO_TOP_ORFS) run RUN_LOG_NAME_STEM=top_eco_$$phase RUN_SCRIPT=$(abspath eco/top_eco.tcl) || exit 1; \
	done
	$(ECO_TOP_ORFS) do-6_report do-gds

# Stand-in for sign-off's frozen check and change goal when make top-overflow-eco leaves the top's database as it
# was: signoff stops on a frozen start that equals the final layout (pending rows ltm_top_eco:frozen and
# ltm_top_eco:goals:eco_changed_pct). Its fault run gives it the changed slice's database as the final one.
.PHONY: top-eco-unchanged top-eco-unchanged-fault
top-eco-unchanged:
	$(PYTHON) eco/top_unchanged.py $(ECO_TOP_START) $(ECO_TOP_RESULTS)/6_final.odb

top-eco-unchanged-fault:
	if $(PYTHON) eco/top_unchanged.py $(ECO_TOP_START) $(ECO_SLICE_RESULTS)/6_final.odb; then \
	  echo "top-eco-unchanged-fault: a changed database passed"; exit 1; \
	fi
	if $(PYTHON) eco/top_unchanged.py $(ECO_TOP_START) $(ECO_TOP_RESULTS)/missing.odb; then \
	  echo "top-eco-unchanged-fault: a missing database passed"; exit 1; \
	fi
	echo "top-eco-unchanged-fault: a changed and a missing database fail"

# The changed top's GDS merged again with the changed slice's GDS, after a slice change that leaves its views as
# they were (the memory supply pads)
.PHONY: top-eco-gds
top-eco-gds:
	$(ECO_TOP_ORFS) do-gds

# Sign-off of the changed slice, in the folder that the changed top's configuration reads it from
.PHONY: signoff-slice-eco signoff-top-eco
signoff-slice-eco:
	signoff run signoff/ltm_slice_eco.toml --out $(ECO_SLICE_SIGNOFF)

signoff-top-eco:
	signoff run signoff/ltm_top_eco.toml --out $(ECO_TOP_DIR)/signoff

# Flat timing across the eight changed slices and the changed top, on each level's sign-off extraction
.PHONY: flat-timing-eco signoff-eco
flat-timing-eco:
	$(MAKE) flat-timing FLAT_SLICE_ODB=$(ECO_SLICE_RESULTS)/6_final.odb FLAT_TOP_ODB=$(ECO_TOP_RESULTS)/6_final.odb \
	  FLAT_SLICE_SPEF='$(ECO_SLICE_SIGNOFF)/parasitics/{CORNER}.spef' \
	  FLAT_TOP_SPEF='$(ECO_TOP_DIR)/signoff/parasitics/{CORNER}.spef' \
	  FLAT_SLICE_LIBERTY='$(ECO_TOP_VIEWS)/ltm_slice_{corner}.lib' FLAT_DIR=$(BUILD)/flat_timing_eco

# Both ECOs on the signed-off levels, their sign-off and flat timing
signoff-eco:
	$(MAKE) slice-overflow-eco
	$(MAKE) signoff-slice-eco
	$(MAKE) top-overflow-eco
	$(MAKE) signoff-top-eco
	$(MAKE) flat-timing-eco
	$(MAKE) scan-flush-eco
	$(MAKE) targets-eco

# The project's own targets on the changed slice and top (scripts/targets.mk), the IR drop of both levels
# together from their ECO sign-off runs
.PHONY: targets-eco
targets-eco:
	$(MAKE) targets TARGETS_TOP_ODB=$(ECO_TOP_RESULTS)/6_final.odb TARGETS_SLICE_ODB=$(ECO_SLICE_RESULTS)/6_final.odb \
	  TARGETS_IR_SLICE=$(ECO_SLICE_SIGNOFF) TARGETS_IR_TOP=$(ECO_TOP_DIR)/signoff \
	  TARGETS_IR_NAMES='--slice-name ltm_slice_eco --top-name ltm_top_eco'

# Every scan chain of the changed slice, alone and in the changed top, shifts a pattern through
.PHONY: scan-flush-eco
scan-flush-eco:
	$(MAKE) scan-flush-slice scan-flush-top SCAN_SLICE_ODB=$(ECO_SLICE_RESULTS)/6_final.odb \
	  SCAN_TOP_ODB=$(ECO_TOP_RESULTS)/6_final.odb SCAN_DIR=$(BUILD)/scan_flush_eco
