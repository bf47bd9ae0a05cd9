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
	$(MAKE) reset-x model-check cases-check formal

# Sign-off of every level from a clean checkout: the slice to GDS and its views, the top to GDS on them,
# sign-off of each level, the project's own checks on the final databases, then the overflow ECO of both
# levels with its sign-off and flat timing (eco/physical.mk)
.PHONY: signoff signoff-slice signoff-top own-checks

signoff: signoff-top
	$(MAKE) own-checks
	$(MAKE) signoff-eco

signoff-slice: slice-clock-fix
	$(MAKE) slice-views
	signoff run signoff/ltm_slice.toml --out $(BUILD)/signoff/ltm_slice

signoff-top: signoff-slice
	$(MAKE) top-timing-fix
	signoff run signoff/ltm_top.toml --out $(BUILD)/signoff/ltm_top

own-checks:
	$(MAKE) top-views
	$(MAKE) scan-flush-slice scan-flush-top flat-timing top-bands reset-x targets
