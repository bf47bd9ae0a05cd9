# Targets that sign-off does not measure: the top's floorplan, SLVT share and layers, the slice's SLVT share
# after routing, and the IR drop of both levels together. Each input is a variable.

TARGETS_DIR = $(BUILD)/targets
TARGETS_OPENROAD = openroad -python -no_splash -exit
TARGETS_TOP_ODB ?= $(or $(wildcard $(TOP_FINAL)/6_final.odb),$(lastword $(sort $(wildcard $(TOP_RESULTS)/[3-6]_[a-z]*.odb))))
TARGETS_TOP_CONFIG ?= flow/ltm_top/config.mk
TARGETS_SLICE_ODB ?= $(SLICE_FINAL)/6_final.odb
TARGETS_IR_SLICE ?= $(BUILD)/signoff/ltm_slice
TARGETS_IR_TOP ?= $(BUILD)/signoff/ltm_top

.PHONY: targets targets-top targets-slice targets-ir targets-faults

targets: targets-top targets-slice targets-ir

targets-top:
	$(TARGETS_OPENROAD) scripts/targets/top_floorplan.py '$(TARGETS_TOP_ODB)' --config $(TARGETS_TOP_CONFIG)

targets-slice:
	$(TARGETS_OPENROAD) scripts/targets/slvt_share.py '$(TARGETS_SLICE_ODB)'

TARGETS_IR_NAMES ?=
targets-ir:
	$(PYTHON) scripts/targets/ir_split.py --slice $(TARGETS_IR_SLICE)/report.json --top $(TARGETS_IR_TOP)/report.json \
	  $(TARGETS_IR_NAMES)

# Bad inputs
# Each check runs on a broken copy of its input and must fail with the fault's own message.
# The slice fault takes the newest slice database, so it runs before the slice is routed.
TARGETS_FAULTS = $(TARGETS_DIR)/faults
TARGETS_SLICE_FAULT_ODB ?= $(lastword $(sort $(wildcard $(SLICE_RESULTS)/[3-6]_[a-z]*.odb)))

# expect_fail NAME,COMMAND,PATTERNS
define expect_fail
	$(2) > $(TARGETS_FAULTS)/$(1).log 2>&1; \
	status=$$?; \
	grep "FAIL" $(TARGETS_FAULTS)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "targets-faults: $(1) passed, see $(TARGETS_FAULTS)/$(1).log"; exit 1; fi; \
	for pattern in $(3); do \
	  grep -Eq "FAIL.*$$pattern" $(TARGETS_FAULTS)/$(1).log \
	    || { echo "targets-faults: $(1) did not report '$$pattern'"; exit 1; }; \
	done; \
	echo "targets-faults: $(1) caught"
endef

targets-faults:
	rm -rf $(TARGETS_FAULTS)
	mkdir -p $(TARGETS_FAULTS)

# Top: slice 3 moved 20 um east, slice 6 not mirrored, every cell on SLVT, routing up to M8
	$(TARGETS_OPENROAD) scripts/targets/break_database.py '$(TARGETS_TOP_ODB)' $(TARGETS_FAULTS)/top.odb \
	  --move-slice 3:20 --orient-slice 6:R0 --slvt
	sed 's/^export MAX_ROUTING_LAYER = M7$$/export MAX_ROUTING_LAYER = M8/' $(TARGETS_TOP_CONFIG) \
	  > $(TARGETS_FAULTS)/top_config.mk
	grep -q "MAX_ROUTING_LAYER = M8" $(TARGETS_FAULTS)/top_config.mk
	$(call expect_fail,top,$(TARGETS_OPENROAD) scripts/targets/top_floorplan.py $(TARGETS_FAULTS)/top.odb \
	  --config $(TARGETS_FAULTS)/top_config.mk,"channel 2-3 is" "slice 6 .* is R0" "slice 6: .* pc_" "SLVT on" "M2 to M8")
	$(call expect_fail,top_missing,$(TARGETS_OPENROAD) scripts/targets/top_floorplan.py $(TARGETS_FAULTS)/none.odb \
	  --config $(TARGETS_TOP_CONFIG),"no database")

# Slice: every cell on SLVT
	$(TARGETS_OPENROAD) scripts/targets/break_database.py '$(TARGETS_SLICE_FAULT_ODB)' $(TARGETS_FAULTS)/slice.odb --slvt
	$(call expect_fail,slice,$(TARGETS_OPENROAD) scripts/targets/slvt_share.py $(TARGETS_FAULTS)/slice.odb,"SLVT on")
	$(call expect_fail,slice_missing,$(TARGETS_OPENROAD) scripts/targets/slvt_share.py $(TARGETS_FAULTS)/none.odb,\
	  "no database")

# IR: 1.2% in the slice and 1.9% in the top, a report without the figure, and no report
	mkdir -p $(TARGETS_FAULTS)/ir_slice $(TARGETS_FAULTS)/ir_top $(TARGETS_FAULTS)/ir_bench
	echo '{"name": "ltm_slice", "figures": {"ir_drop_pct": 1.2, "ir_drop_mv": 8.4}, "checks": {"ir": {"status": "fail"}}}' \
	  > $(TARGETS_FAULTS)/ir_slice/report.json
	echo '{"name": "ltm_top", "figures": {"ir_drop_pct": 1.9, "ir_drop_mv": 13.3}, "checks": {"ir": {"status": "pass"}}}' \
	  > $(TARGETS_FAULTS)/ir_top/report.json
	echo '{"name": "ltm_top", "figures": {"bench_postcard_latency_cycles": 11}, "checks": {}}' \
	  > $(TARGETS_FAULTS)/ir_bench/report.json
	$(call expect_fail,ir_sum,$(PYTHON) scripts/targets/ir_split.py --slice $(TARGETS_FAULTS)/ir_slice/report.json \
	  --top $(TARGETS_FAULTS)/ir_top/report.json,"add up to 3.100%")
	$(call expect_fail,ir_figure,$(PYTHON) scripts/targets/ir_split.py --slice $(TARGETS_FAULTS)/ir_slice/report.json \
	  --top $(TARGETS_FAULTS)/ir_bench/report.json,"has no ir_drop_pct")
	$(call expect_fail,ir_missing,$(PYTHON) scripts/targets/ir_split.py --slice $(TARGETS_FAULTS)/none/report.json \
	  --top $(TARGETS_FAULTS)/ir_top/report.json,"cannot read")
	echo "targets-faults: every check failed on its bad input"
