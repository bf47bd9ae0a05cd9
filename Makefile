# Saguaro-LTM build, test and sign-off

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
NUM_CORES ?= 8
PYTHON ?= python3
export FLOW_HOME NUM_CORES

.PHONY: all ci ci-flow ci-top-bench ci-slice-bench bench mutants
all: ci

include flow/ltm_slice/slice.mk
include flow/ltm_top/top.mk
include tests/tests.mk
include tests/formal.mk
include scripts/checks.mk
include scripts/targets.mk
include eco/eco.mk
include eco/physical.mk
include eco/handoff.mk

# Benches under sign-off. The slice's outline is a goal, which its placement check measures.
BENCH_CHECKS_slice = lock,design,bench,placement,goals
BENCH_CHECKS_top = lock,design,bench,goals

bench: bench-slice bench-top

bench-%:
	signoff run signoff/ltm_$*.toml --only $(BENCH_CHECKS_$*) --out $(BUILD)/signoff/$*_bench

# Mutants include the bench
mutants: mutants-slice mutants-top

mutants-%:
	signoff run signoff/ltm_$*.toml --only $(BENCH_CHECKS_$*),coverage,mutants --out $(BUILD)/signoff/$*_mutants

# CI in three parallel streams: the slice through placement with its checks, then the top's synthesis and
# early sign-off on views of that placed slice; the top's bench and mutants; the slice's bench and mutants,
# with its outline measured on the placed database, and the own tests
ci:
	$(MAKE) -j3 --output-sync=target ci-flow ci-top-bench ci-slice-bench

ci-flow: slice-ci
	$(MAKE) slice-views
	$(MAKE) top-ci

ci-top-bench: mutants-top

ci-slice-bench: slice-ci-place
	signoff run signoff/ltm_slice.toml --only $(BENCH_CHECKS_slice),coverage,mutants \
	  -D odb=$(SLICE_RESULTS)/3_place.odb --out $(BUILD)/signoff/slice_mutants
	$(MAKE) reset-x model-check cases-check step-check formal

# Sign-off of every level from a clean checkout: the slice to GDS and its views, the top to GDS on them,
# sign-off of each level, the project's own checks on the final databases, then the overflow ECO of both
# levels with its sign-off and flat timing (eco/physical.mk).
#
# Each step runs once for the content of its inputs (scripts/step.py): its stamp in $(BUILD)/steps holds the
# SHA-256 of the tracked files and of the stamps of the steps before it, which hold their outputs' SHA-256. A
# make signoff that stops part way is resumed by the same command in the same checkout at its first step not
# done; inside a step, the flow's own stages resume by their files' dates. After the slice's sign-off the top
# and the slice ECO run side by side, and after the top's sign-off its own checks and the top ECO, with
# SIGNOFF_JOBS branches at a time (1 runs them one after the other). SIGNOFF_FLAGS goes to every sign-off run
# of a level (--record for the run of record).
.PHONY: signoff signoff-slice signoff-top own-checks signoff-branch-top signoff-branch-slice-eco \
  signoff-branch-checks signoff-branch-top-eco
SIGNOFF_JOBS ?= 2
SIGNOFF_FLAGS ?=
STEP = $(PYTHON) scripts/step.py --stamps $(abspath $(BUILD))/steps

signoff:
	$(STEP) slice --out $(SLICE_FINAL)/6_final.odb $(SLICE_FINAL)/6_final.gds -- $(MAKE) slice-clock-fix
	$(STEP) slice-views --after slice --out $(TOP_SLICE_VIEWS) -- $(MAKE) slice-views
	$(STEP) signoff-slice --after slice-views --out $(BUILD)/signoff/ltm_slice/parasitics/SS.spef \
	  $(BUILD)/signoff/ltm_slice/parasitics/FF.spef -- \
	  signoff run signoff/ltm_slice.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ltm_slice
	$(MAKE) -j$(SIGNOFF_JOBS) signoff-branch-top signoff-branch-slice-eco
	$(MAKE) -j$(SIGNOFF_JOBS) signoff-branch-checks signoff-branch-top-eco
	$(STEP) flat-timing-eco --after top-eco-signoff -- $(MAKE) flat-timing-eco
	$(STEP) scan-flush-eco --after top-eco-signoff -- $(MAKE) scan-flush-eco
	$(STEP) targets-eco --after top-eco-signoff -- $(MAKE) targets-eco
	$(MAKE) signoff-table

signoff-branch-top:
	$(STEP) top --after slice-views --out $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.gds -- $(MAKE) top-timing-fix
	$(STEP) signoff-top --after top signoff-slice --out $(BUILD)/signoff/ltm_top/parasitics/SS.spef \
	  $(BUILD)/signoff/ltm_top/parasitics/FF.spef -- \
	  signoff run signoff/ltm_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ltm_top

signoff-branch-slice-eco:
	$(STEP) eco-slice-layout --after signoff-slice --out $(ECO_SLICE_ROUTED)/6_final.odb -- $(MAKE) eco-slice-layout
	$(STEP) eco-slice-timing --after eco-slice-layout --out $(ECO_SLICE_RESULTS)/timing_routed.odb -- \
	  $(MAKE) eco-slice-timing
# (The touch-up's 6_final.odb is the slew stage's start and is rewritten by it, so it is no output of the touch-up's
# step: the step's stamp would not match it on a resume.)
	$(STEP) eco-slice-touchup --after eco-slice-timing -- $(MAKE) eco-slice-touchup
# (Likewise the slew stage's 6_final.odb is the hold stage's start and is rewritten by it.)
	$(STEP) eco-slice-slew --after eco-slice-touchup -- $(MAKE) eco-slice-slew
	$(STEP) eco-slice-hold --after eco-slice-slew --out $(ECO_SLICE_RESULTS)/6_final.odb $(ECO_SLICE_RESULTS)/6_final.gds -- \
	  $(MAKE) eco-slice-hold
	$(STEP) eco-slice-report --after eco-slice-hold -- $(MAKE) eco-slice-report
	$(STEP) slice-eco-signoff --after eco-slice-report --out $(ECO_SLICE_SIGNOFF)/parasitics/SS.spef \
	  $(ECO_SLICE_SIGNOFF)/parasitics/FF.spef -- \
	  signoff run signoff/ltm_slice_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SLICE_SIGNOFF)

signoff-branch-checks:
	$(STEP) own-checks --after signoff-top -- $(MAKE) own-checks

signoff-branch-top-eco:
	$(STEP) top-eco --after signoff-top slice-eco-signoff --out $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.gds -- \
	  $(MAKE) top-overflow-eco
	$(STEP) top-eco-signoff --after top-eco --out $(ECO_TOP_SIGNOFF)/parasitics/SS.spef $(ECO_TOP_SIGNOFF)/parasitics/FF.spef -- \
	  signoff run signoff/ltm_top_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_TOP_SIGNOFF)

signoff-slice: slice-clock-fix
	$(MAKE) slice-views
	signoff run signoff/ltm_slice.toml --out $(BUILD)/signoff/ltm_slice

signoff-top: signoff-slice
	$(MAKE) top-timing-fix
	signoff run signoff/ltm_top.toml --out $(BUILD)/signoff/ltm_top

own-checks:
	$(MAKE) top-views
	$(MAKE) scan-flush-slice scan-flush-top flat-timing top-bands reset-x targets
