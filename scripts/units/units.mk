UNITS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
UNITS_ROOT := $(abspath $(UNITS_DIR)/../..)
UNITS_BUILD ?= $(UNITS_ROOT)/build/units

.PHONY: unit-tests

# unit benches on the released RTL, the bridge's bench on the change's sources (make eco-sources), the top's bench
# with the configuration reset split on the change's sources and on a bad copy of them, then each test
# mutant of tests/units/mutants, which must fail its bench; the group table runs on the run-time copy of the kit's
# memory model that the netlist simulations use
unit-tests: $(NETSIM_BUILD)/models/fakeram7_256x32.v $(NETSIM_CELLS) eco-sources
	nice tclsh $(UNITS_DIR)/units.tcl $(UNITS_ROOT) $(UNITS_BUILD) $< $(ECO_SOURCES) $(NETSIM_CELLS)
	$(CI_RECORD)
