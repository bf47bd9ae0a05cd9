# Project checks on the databases: scan shift through every chain, and flat timing across both levels.
# Each input is a variable, so a check can be pointed at any stage's database.

# Scan shift
SCAN_SLICE_ODB ?= $(SLICE_FINAL)/6_final.odb
SCAN_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
SCAN_DIR = $(BUILD)/scan_flush
SCAN_FLUSH = $(PYTHON) scripts/scan_flush/scan_flush.py
SCAN_FAULTS ?= si:3 se:5

# write_netlist ODB NETLIST
define write_netlist
	test -f $(1) || { echo "FAIL: $(1) is missing"; exit 1; }
	mkdir -p $(dir $(2))
	NETLIST_ODB=$(abspath $(1)) NETLIST_FILE=$(abspath $(2)) \
	  openroad -no_init -exit scripts/scan_flush/write_netlist.tcl > $(2).log 2>&1 \
	  || { echo "FAIL: no netlist from $(1), see $(2).log"; exit 1; }
endef

.PHONY: scan-flush-slice scan-flush-top scan-flush-fault flat-timing flat-timing-estimate flat-timing-fault

scan-flush-slice:
	$(call write_netlist,$(SCAN_SLICE_ODB),$(SCAN_DIR)/slice/ltm_slice.v)
	$(SCAN_FLUSH) $(SCAN_DIR)/slice/ltm_slice.v --top ltm_slice --out $(SCAN_DIR)/slice

# The slices' netlist is read with the top's, so all 68 chains shift.
scan-flush-top:
	$(call write_netlist,$(SCAN_SLICE_ODB),$(SCAN_DIR)/top/ltm_slice.v)
	$(call write_netlist,$(SCAN_TOP_ODB),$(SCAN_DIR)/top/ltm_top.v)
	$(SCAN_FLUSH) $(SCAN_DIR)/top/ltm_top.v $(SCAN_DIR)/top/ltm_slice.v --top ltm_top --out $(SCAN_DIR)/top \
	  --timeout 1800

# Each fault must make the slice check fail on the chain that holds it.
scan-flush-fault:
	$(call write_netlist,$(SCAN_SLICE_ODB),$(SCAN_DIR)/fault/ltm_slice.v)
	for fault in $(SCAN_FAULTS); do \
	  chain=$${fault#*:}; \
	  log=$(SCAN_DIR)/fault/$${fault%%:*}_$$chain.log; \
	  $(SCAN_FLUSH) $(SCAN_DIR)/fault/ltm_slice.v --top ltm_slice --out $(SCAN_DIR)/fault/$${fault%%:*} \
	    --fault $$fault > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^scan_flush( FAIL)?: (fault|chain|FAIL)" $$log; \
	  if [ $$status -eq 0 ] || ! grep -Eq "^scan_flush(: | FAIL: )chain $$chain[ :]" $$log; then \
	    echo "scan-flush-fault: fault $$fault was not caught, see $$log"; exit 1; \
	  fi; \
	  echo "scan-flush-fault: fault $$fault caught"; \
	done

# Flat timing
# The SPEF paths may hold {corner}, which becomes slow or fast, for parasitics extracted at each corner
# (sign-off's own, in OUT/parasitics/CORNER.spef). Databases without a clock tree need FLAT_OPTIONS=--ideal-clocks.
FLAT_SLICE_ODB ?= $(SLICE_FINAL)/6_final.odb
FLAT_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
FLAT_SLICE_SPEF ?= $(SLICE_FINAL)/6_final.spef
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_OPTIONS ?=
FLAT_DIR = $(BUILD)/flat_timing
FLAT_TIMING = $(PYTHON) scripts/flat_timing/flat_timing.py --slice-netlist $(FLAT_DIR)/ltm_slice.v \
  --top-netlist $(FLAT_DIR)/ltm_top.v --jobs 2 $(FLAT_OPTIONS)

flat-timing:
	$(call write_netlist,$(FLAT_SLICE_ODB),$(FLAT_DIR)/ltm_slice.v)
	$(call write_netlist,$(FLAT_TOP_ODB),$(FLAT_DIR)/ltm_top.v)
	$(FLAT_TIMING) --slice-spef '$(FLAT_SLICE_SPEF)' --top-spef '$(FLAT_TOP_SPEF)' --out $(FLAT_DIR)/extracted

# Without parasitics, for databases that have none yet; every figure is labelled as an estimate.
flat-timing-estimate:
	$(call write_netlist,$(FLAT_SLICE_ODB),$(FLAT_DIR)/ltm_slice.v)
	$(call write_netlist,$(FLAT_TOP_ODB),$(FLAT_DIR)/ltm_top.v)
	$(FLAT_TIMING) --estimate --out $(FLAT_DIR)/estimate

# Three slice nets left out of the SPEF must fail the check, in one mode and corner.
flat-timing-fault:
	$(call write_netlist,$(FLAT_SLICE_ODB),$(FLAT_DIR)/ltm_slice.v)
	$(call write_netlist,$(FLAT_TOP_ODB),$(FLAT_DIR)/ltm_top.v)
	$(FLAT_TIMING) --slice-spef '$(FLAT_SLICE_SPEF)' --top-spef '$(FLAT_TOP_SPEF)' --out $(FLAT_DIR)/fault \
	  --modes func --corners slow --drop-slice-nets 3 > $(FLAT_DIR)/fault.log 2>&1; \
	status=$$?; \
	grep -E "^flat_timing( FAIL)?: " $(FLAT_DIR)/fault.log; \
	if [ $$status -eq 0 ] || ! grep -q "not fully annotated" $(FLAT_DIR)/fault.log; then \
	  echo "flat-timing-fault: the missing nets were not caught, see $(FLAT_DIR)/fault.log"; exit 1; \
	fi
	echo "flat-timing-fault: the missing nets were caught"
