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
include scripts/checks.mk
include scripts/targets.mk

# Benches under sign-off
bench: bench-slice bench-top

bench-%:
	signoff run signoff/ltm_$*.toml --only lock,design,bench,goals --out $(BUILD)/signoff/$*_bench

# Mutants include the bench
mutants: mutants-slice mutants-top

mutants-%:
	signoff run signoff/ltm_$*.toml --only lock,design,bench,goals,coverage,mutants --out $(BUILD)/signoff/$*_mutants

# CI in three parallel streams: the slice through global placement with its checks, then the top's
# synthesis and early sign-off on views of that placed slice; the top's bench and mutants; the slice's
# bench and mutants with the own tests
ci:
	$(MAKE) -j3 --output-sync=target ci-flow ci-top-bench ci-slice-bench

ci-flow: slice-ci
	$(MAKE) slice-views
	$(MAKE) top-ci

ci-top-bench: mutants-top

ci-slice-bench: mutants-slice
	$(MAKE) reset-x model-check cases-check
