# Own tests beside sign-off: four-state reset check, reference model and case files

TESTS_BUILD = $(BUILD)/tests

.PHONY: tests reset-x reset-x-faults model-check cases cases-check

tests: reset-x reset-x-faults model-check cases-check step-check

# Four-state (Icarus) reset check of ltm_top, and the fault patches that must each make it fail
reset-x:
	RESET_X_BUILD=$(abspath $(BUILD))/reset_x bash tests/reset_x/run.sh check

reset-x-faults:
	RESET_X_BUILD=$(abspath $(BUILD))/reset_x bash tests/reset_x/run.sh faults

# Reference model against known answers; with one answer spoiled the self-test must fail
model-check:
	mkdir -p $(TESTS_BUILD)
	$(PYTHON) model/ltm_model.py --selftest
	status=0; $(PYTHON) model/ltm_model.py --selftest --break-one > $(TESTS_BUILD)/model_break_one.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qx "selftest: FAIL" $(TESTS_BUILD)/model_break_one.log; then \
	  echo "model-check FAIL: a spoiled known answer was not reported"; exit 1; fi
	@echo "model-check PASS"

# Case files are generated; cases-check writes them afresh elsewhere and compares them with the committed ones
cases:
	$(PYTHON) tests/cases/gen_slice_cases.py
	$(PYTHON) tests/cases/gen_top_cases.py

cases-check:
	rm -rf $(TESTS_BUILD)/cases
	mkdir -p $(TESTS_BUILD)/cases
	$(PYTHON) tests/cases/gen_slice_cases.py --out $(TESTS_BUILD)/cases > /dev/null
	$(PYTHON) tests/cases/gen_top_cases.py --out $(TESTS_BUILD)/cases
	stale=0; \
	for file in tests/cases/*.hex $(TESTS_BUILD)/cases/*.hex; do \
	  name=$$(basename $$file); \
	  if ! cmp -s tests/cases/$$name $(TESTS_BUILD)/cases/$$name; then echo "cases-check: $$name differs from its generator"; stale=1; fi; \
	done; \
	if [ $$stale -ne 0 ]; then echo "cases-check FAIL"; exit 1; fi
	@echo "cases-check PASS"

# The resumable steps of make signoff (scripts/step.py): their cases, then copies with one rule broken, which
# must each fail them
.PHONY: step-check
step-check:
	$(PYTHON) tests/step/test_step.py
	$(PYTHON) tests/step/test_step.py --mutants
