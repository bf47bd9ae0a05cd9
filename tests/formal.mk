# Counter wrap proof of the slice register block, and the fault cases that must each fail it

BUILD ?= build
FORMAL_BUILD ?= $(BUILD)/formal

.PHONY: formal formal-counters formal-faults formal-overflow formal-overflow-faults

formal: formal-counters formal-faults formal-overflow formal-overflow-faults

formal-counters:
	FORMAL_BUILD=$(abspath $(FORMAL_BUILD)) bash tests/formal/run.sh check

formal-faults:
	FORMAL_BUILD=$(abspath $(FORMAL_BUILD)) bash tests/formal/run.sh faults

# Overflow rule of the bank after the overflow ECO, on the patched copy of the sources
FORMAL_ECO_BUILD ?= $(BUILD)/formal_eco

formal-overflow: eco-sources
	FORMAL_BUILD=$(abspath $(FORMAL_ECO_BUILD)) ECO_SOURCE=$(abspath $(ECO_SOURCE)) bash eco/formal/run.sh check

formal-overflow-faults: eco-sources
	FORMAL_BUILD=$(abspath $(FORMAL_ECO_BUILD)) ECO_SOURCE=$(abspath $(ECO_SOURCE)) bash eco/formal/run.sh faults
