# Project checks on the databases: scan shift through every chain, flat timing across both levels, and the
# top's M6 bands.
# Each input is a variable, so a check can be pointed at any stage's database.

# Scan shift
SCAN_SLICE_ODB ?= $(SLICE_FINAL)/6_final.odb
SCAN_TOP_ODB ?= $(TOP_FINAL)/6_final.odb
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
# Each level's SPEF is sign-off's own extraction, one file a corner: {CORNER} becomes SS or FF ({corner} slow or
# fast). The top's constraints are first read on the top with its slice views, as its sign-off reads them, so
# that port figures count from the same clock arrival in both. Databases without a clock tree need
# FLAT_OPTIONS=--ideal-clocks.
FLAT_SLICE_ODB ?= $(SLICE_FINAL)/6_final.odb
FLAT_TOP_ODB ?= $(TOP_FINAL)/6_final.odb
FLAT_SLICE_SPEF ?= $(BUILD)/signoff/ltm_slice/parasitics/{CORNER}.spef
FLAT_TOP_SPEF ?= $(BUILD)/signoff/ltm_top/parasitics/{CORNER}.spef
FLAT_SLICE_LIBERTY ?= $(BUILD)/views/ltm_slice_{corner}.lib
FLAT_JOBS ?= 2
FLAT_OPTIONS ?=
FLAT_DIR ?= $(BUILD)/flat_timing
FLAT_TIMING = $(PYTHON) scripts/flat_timing/flat_timing.py --top-odb $(FLAT_TOP_ODB) --slice-odb $(FLAT_SLICE_ODB) \
  --slice-netlist $(FLAT_DIR)/ltm_slice.v --top-netlist $(FLAT_DIR)/ltm_top.v --slice-liberty '$(FLAT_SLICE_LIBERTY)' \
  --jobs $(FLAT_JOBS) $(FLAT_OPTIONS)
FLAT_SPEF = --slice-spef '$(FLAT_SLICE_SPEF)' --top-spef '$(FLAT_TOP_SPEF)'

define flat_netlists
	$(call write_netlist,$(FLAT_SLICE_ODB),$(FLAT_DIR)/ltm_slice.v)
	$(call write_netlist,$(FLAT_TOP_ODB),$(FLAT_DIR)/ltm_top.v)
endef

# The summary is $(FLAT_DIR)/summary.txt, and ports.tsv beside it holds each port's worst slack.
flat-timing:
	$(flat_netlists)
	$(FLAT_TIMING) $(FLAT_SPEF) --out $(FLAT_DIR)

# Without parasitics, for databases that have none yet; every figure is labelled as an estimate.
flat-timing-estimate:
	$(flat_netlists)
	$(FLAT_TIMING) --estimate --out $(FLAT_DIR)/estimate

# expect_flat_fault NAME REASON OPTIONS: the check must fail, and for the reason given.
define expect_flat_fault
	$(FLAT_TIMING) --out $(FLAT_DIR)/fault_$(1) --modes func --corners slow $(3) > $(FLAT_DIR)/fault_$(1).log 2>&1; \
	status=$$?; \
	grep -E "^flat_timing( FAIL)?: " $(FLAT_DIR)/fault_$(1).log; \
	if [ $$status -eq 0 ] || ! grep -Eq "$(2)" $(FLAT_DIR)/fault_$(1).log; then \
	  echo "flat-timing-fault: $(1) was not caught, see $(FLAT_DIR)/fault_$(1).log"; exit 1; \
	fi; \
	echo "flat-timing-fault: $(1) caught"
endef

# A missing corner of the slice's SPEF, a top database newer than its SPEF, three slice nets left out of the
# SPEF, and a clock period cut in half must each fail the check.
flat-timing-fault:
	$(flat_netlists)
	$(call expect_flat_fault,missing_spef,is missing,--slice-spef '$(FLAT_SLICE_SPEF).absent' --top-spef '$(FLAT_TOP_SPEF)')
	mkdir -p $(FLAT_DIR)/fault_stale_spef
	cp $(FLAT_TOP_ODB) $(FLAT_DIR)/fault_stale_spef/ltm_top.odb
	$(call expect_flat_fault,stale_spef,is older than,$(FLAT_SPEF) --top-odb $(FLAT_DIR)/fault_stale_spef/ltm_top.odb)
	rm -f $(FLAT_DIR)/fault_stale_spef/ltm_top.odb
	$(call expect_flat_fault,dropped_nets,not fully annotated,$(FLAT_SPEF) --drop-slice-nets 3)
	$(call expect_flat_fault,short_period,setup misses by [1-9][0-9][0-9],$(FLAT_SPEF) --clock-period 444)

# M6 bands
# The routed top and its LEF must leave the switch's bands open on M6 over the whole block.
TOP_BANDS_ODB ?= $(TOP_FINAL)/6_final.odb
TOP_BANDS_LEF ?= $(TOP_VIEWS_OUT)/ltm_top.lef
TOP_BANDS_DIR ?= $(BUILD)/top_bands
CHECK_TOP_BANDS = openroad -python -no_splash -exit scripts/check_floorplan.py

.PHONY: top-bands top-bands-fault

top-bands:
	$(CHECK_TOP_BANDS) $(TOP_BANDS_ODB) --top-lef $(TOP_BANDS_LEF)

# A copy of the database with one M6 wire in a band, and a copy of the LEF with one M6 obstruction over it,
# must fail the check on both.
top-bands-fault:
	mkdir -p $(TOP_BANDS_DIR)
	openroad -python -no_splash -exit scripts/top_bands_fault.py $(TOP_BANDS_ODB) $(TOP_BANDS_LEF) $(TOP_BANDS_DIR)
	$(CHECK_TOP_BANDS) $(TOP_BANDS_DIR)/ltm_top.odb --top-lef $(TOP_BANDS_DIR)/ltm_top.lef \
	  > $(TOP_BANDS_DIR)/fault.log 2>&1; \
	status=$$?; \
	grep -E "^check_floorplan( FAIL)?: (band_fault|.*ltm_top.lef: an M6|[0-9]+ faults)" $(TOP_BANDS_DIR)/fault.log; \
	if [ $$status -eq 0 ] || ! grep -q "^check_floorplan FAIL: band_fault: wire" $(TOP_BANDS_DIR)/fault.log \
	    || ! grep -q "^check_floorplan FAIL: .*ltm_top.lef: an M6 obstruction" $(TOP_BANDS_DIR)/fault.log; then \
	  echo "top-bands-fault: a fault was not caught, see $(TOP_BANDS_DIR)/fault.log"; exit 1; \
	fi
	echo "top-bands-fault: the wire and the obstruction in a band were caught"

# The sign-off figures of a make signoff run as a table for the run records, generated from its reports
# (scripts/signoff_table.py); it stops on a missing report or figure
.PHONY: signoff-table
signoff-table:
	$(PYTHON) scripts/signoff_table.py --build $(BUILD) --commit $$(git rev-parse --short HEAD) --out $(BUILD)/signoff_table.md
	cat $(BUILD)/signoff_table.md
