# Hand-off of the changed slice and top to chip integration

HANDOFF = $(BUILD)/handoff
ECO_TOP_VIEWS_OUT = $(ECO_TOP_DIR)/top_views
ECO_TOP_SIGNOFF = $(ECO_TOP_DIR)/signoff
# Sign-off's name of each corner
HANDOFF_SPEF_slow = SS
HANDOFF_SPEF_typical = TT
HANDOFF_SPEF_fast = FF

# Inputs that make signoff builds, each as the target that builds it and the file. The hand-off never
# rebuilds an ECO database.
HANDOFF_INPUTS = \
  $(foreach file,6_final.odb 6_final.gds 6_final.v,slice-overflow-eco:$(ECO_SLICE_RESULTS)/$(file)) \
  $(foreach file,ltm_slice.lef ltm_slice_slow.lib ltm_slice_typical.lib ltm_slice_fast.lib, \
    eco-slice-views:$(ECO_TOP_VIEWS)/$(file)) \
  $(foreach file,parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef report.json, \
    signoff-slice-eco:$(ECO_SLICE_SIGNOFF)/$(file)) \
  $(foreach file,6_final.odb 6_final.gds 6_final.v 6_final.spef,top-overflow-eco:$(ECO_TOP_RESULTS)/$(file)) \
  $(foreach file,parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef report.json, \
    signoff-top-eco:$(ECO_TOP_SIGNOFF)/$(file))

.PHONY: handoff-inputs eco-top-views handoff

handoff-inputs:
	@missing=0; \
	for input in $(HANDOFF_INPUTS); do \
	  test -f $${input#*:} || { echo "handoff: $${input#*:} is missing, make $${input%%:*} builds it"; missing=1; }; \
	done; \
	test $$missing = 0 || echo "handoff: make signoff builds every ECO database and its sign-off"; \
	exit $$missing

# Top views of the changed top, each Liberty corner in a session of its own. ECO_TOP_ORFS sets VIEW_DIR to
# the changed slice's views, so the top's configuration reads their Liberty for the eight slice instances.
# The Liberty is timed on sign-off's extraction of the changed top at each corner (the flow's own extraction
# put the slices' clock pins 250 ps early at the top; eco/top_eco.tcl).
eco-top-views:
	@test -f $(ECO_TOP_RESULTS)/6_final.odb || \
	  { echo "eco-top-views: $(ECO_TOP_RESULTS)/6_final.odb is missing, make top-overflow-eco builds it"; exit 1; }
	@for corner in SS TT FF; do \
	  test -f $(ECO_TOP_SIGNOFF)/parasitics/$$corner.spef || \
	    { echo "eco-top-views: $(ECO_TOP_SIGNOFF)/parasitics/$$corner.spef is missing, make signoff-top-eco builds it"; exit 1; }; \
	done
	@for view in slow typical fast; do \
	  test -f $(ECO_TOP_VIEWS)/ltm_slice_$$view.lib || \
	    { echo "eco-top-views: $(ECO_TOP_VIEWS)/ltm_slice_$$view.lib is missing, make eco-slice-views builds it"; exit 1; }; \
	done
	rm -rf $(ECO_TOP_VIEWS_OUT)
	for view in lef slow typical fast; do \
	  VIEW_ODB=$(abspath $(ECO_TOP_RESULTS)/6_final.odb) TOP_VIEW_OUT=$(abspath $(ECO_TOP_VIEWS_OUT)) \
	    VIEW_CORNER=$$view VIEW_SDC=$(abspath constraints/ltm_top_views.sdc) \
	    VIEW_SPEF=$(abspath $(ECO_TOP_SIGNOFF))/parasitics/{corner}.spef \
	    $(ECO_TOP_ORFS) run RUN_LOG_NAME_STEM=views_$$view RUN_SCRIPT=$(abspath flow/views/top_views.tcl) || exit 1; \
	done
	{ echo "ltm_top views of the overflow ECO, from $(ECO_TOP_RESULTS)/6_final.odb and sign-off's SPEF, with the"; \
	  echo "slice views in $(ECO_TOP_VIEWS). Each Liberty view was written in a session with only its own corner loaded."; \
	  grep -h '^top_views: ' $(ECO_TOP_DIR)/logs/asap7/ltm_top/overflow/views_lef.log; } > $(ECO_TOP_VIEWS_OUT)/README.txt

# Verdict of a sign-off report, with every check that did not pass
HANDOFF_VERDICT = $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
  rest = ["%s %s" % (name, check["status"]) for name, check in report["checks"].items() \
    if check["status"] not in ("pass", "n/a")]; \
  print(report["verdict"] + (" (" + ", ".join(rest) + ")" if rest else ""), "in", sys.argv[1])'

# Each packed file as its name in the hand-off, its source and the target that makes the source
HANDOFF_SLICE_FILES = \
  ltm_slice/ltm_slice.gds:$(ECO_SLICE_RESULTS)/6_final.gds:slice-overflow-eco \
  ltm_slice/ltm_slice.lef:$(ECO_TOP_VIEWS)/ltm_slice.lef:eco-slice-views \
  $(foreach corner,slow typical fast,ltm_slice/ltm_slice_$(corner).lib:$(ECO_TOP_VIEWS)/ltm_slice_$(corner).lib:eco-slice-views) \
  ltm_slice/ltm_slice.v:$(ECO_SLICE_RESULTS)/6_final.v:slice-overflow-eco \
  $(foreach corner,slow typical fast, \
    ltm_slice/ltm_slice_$(corner).spef:$(ECO_SLICE_SIGNOFF)/parasitics/$(HANDOFF_SPEF_$(corner)).spef:signoff-slice-eco) \
  $(foreach mode,func shift,ltm_slice/ltm_slice_$(mode).sdc:constraints/ltm_slice_$(mode).sdc:repository)

HANDOFF_TOP_FILES = \
  ltm_top/ltm_top.gds:$(ECO_TOP_RESULTS)/6_final.gds:top-overflow-eco \
  ltm_top/ltm_top.lef:$(ECO_TOP_VIEWS_OUT)/ltm_top.lef:eco-top-views \
  $(foreach corner,slow typical fast,ltm_top/ltm_top_$(corner).lib:$(ECO_TOP_VIEWS_OUT)/ltm_top_$(corner).lib:eco-top-views) \
  ltm_top/ltm_top.v:$(ECO_TOP_RESULTS)/6_final.v:top-overflow-eco \
  $(foreach corner,slow typical fast, \
    ltm_top/ltm_top_$(corner).spef:$(ECO_TOP_SIGNOFF)/parasitics/$(HANDOFF_SPEF_$(corner)).spef:signoff-top-eco) \
  $(foreach mode,func shift async,ltm_top/ltm_top_$(mode).sdc:constraints/ltm_top_$(mode).sdc:repository) \
  ltm_top/flat_timing.txt:$(BUILD)/flat_timing_eco/summary.txt:flat-timing-eco \
  ltm_top/scan_chains.txt:$(BUILD)/scan_flush_eco/top/summary.txt:scan-flush-eco

HANDOFF_FILES = $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES)

handoff: handoff-inputs
	$(MAKE) eco-top-views
# The changed top and its new LEF keep the M6 bands open (scripts/check_floorplan.py)
	$(MAKE) top-bands TOP_BANDS_ODB=$(ECO_TOP_RESULTS)/6_final.odb TOP_BANDS_LEF=$(ECO_TOP_VIEWS_OUT)/ltm_top.lef

# Flat timing goes with the hand-off whether it passes or not, since its summary gives the verdict. The old
# summary is removed first, so that a run that stops early can't leave it to be packed.
	rm -f $(BUILD)/flat_timing_eco/summary.txt
	-$(MAKE) flat-timing-eco
	@test -f $(BUILD)/flat_timing_eco/summary.txt || \
	  { echo "handoff: flat-timing-eco wrote no $(BUILD)/flat_timing_eco/summary.txt"; exit 1; }

	rm -f $(BUILD)/scan_flush_eco/top/summary.txt
	$(MAKE) scan-flush-eco

	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ltm_slice $(HANDOFF)/ltm_top
	@for entry in $(HANDOFF_FILES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; source=$${rest%%:*}; \
	  test -f $$source || { echo "handoff: $$source is missing, make $${rest#*:} builds it"; exit 1; }; \
	  cp $$source $(HANDOFF)/$$name || exit 1; \
	done

# Provenance and the list of files
	@commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	git diff --quiet HEAD -- 2>/dev/null || commit="$$commit with uncommitted changes"; \
	{ echo "Saguaro-LTM hand-off after the overflow ECO"; \
	  echo; \
	  echo "Written by make handoff on $$(date -u '+%Y-%m-%d %H:%M UTC') in a checkout at commit $$commit."; \
	  echo "Changed slice: $(ECO_SLICE_RESULTS)/6_final.odb (make slice-overflow-eco)."; \
	  echo "Changed top: $(ECO_TOP_RESULTS)/6_final.odb (make top-overflow-eco)."; \
	  head -n 1 $(ECO_TOP_VIEWS)/README.txt; \
	  grep -h '^top_views: ' $(ECO_TOP_VIEWS_OUT)/README.txt; \
	  echo; \
	  echo "Sign-off of the changed slice: $$($(HANDOFF_VERDICT) $(ECO_SLICE_SIGNOFF)/report.json)"; \
	  echo "Sign-off of the changed top: $$($(HANDOFF_VERDICT) $(ECO_TOP_SIGNOFF)/report.json)"; \
	  echo "Flat timing: $$(tail -n 1 $(BUILD)/flat_timing_eco/summary.txt)"; \
	  echo "Scan chains: $$(grep '^scan_flush' $(BUILD)/scan_flush_eco/top/summary.txt | tail -n 1)"; \
	  echo; \
	  echo "Each SPEF is sign-off's extraction of its level at that corner. The Liberty views carry no driving"; \
	  echo "cell, load or derate. The SDC files are each mode's constraints as sign-off reads them, and the"; \
	  echo "top's ltm_top_async.sdc goes with both of its modes."; \
	  echo; \
	  printf '%-32s %-72s %s\n' file source "made by"; \
	  for entry in $(HANDOFF_FILES); do \
	    name=$${entry%%:*}; rest=$${entry#*:}; \
	    printf '%-32s %-72s %s\n' $$name $${rest%%:*} $${rest#*:}; \
	  done; \
	  echo; \
	  echo "MANIFEST.sha256 holds the SHA-256 of this file and of every file above."; \
	} > $(HANDOFF)/README.txt
	cd $(HANDOFF) && find README.txt ltm_slice ltm_top -type f | LC_ALL=C sort | xargs sha256sum > MANIFEST.sha256
	cat $(HANDOFF)/README.txt
