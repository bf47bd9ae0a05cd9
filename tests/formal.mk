# Counter wrap proof of the slice register block, and the fault cases that must each fail it

BUILD ?= build
FORMAL_BUILD ?= $(BUILD)/formal

.PHONY: formal formal-counters formal-faults

formal: formal-counters formal-faults

formal-counters:
	FORMAL_BUILD=$(abspath $(FORMAL_BUILD)) bash tests/formal/run.sh check

formal-faults:
	FORMAL_BUILD=$(abspath $(FORMAL_BUILD)) bash tests/formal/run.sh faults
