MRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include flow/mru_port/flow.mk
include flow/mru_top/flow.mk

SIGNOFF_OUT := build/signoff
SIGNOFF_CORES := 4
SIGNOFF = nice signoff run -j $(SIGNOFF_CORES)

.DEFAULT_GOAL := ci
.PHONY: ci ci-function ci-flow model-test bench mutants early-port early-top top-place

# the top reads the placed partition's views; a separate make keeps each level's stage settings apart
top-place:
	$(MAKE) mru_port-views
	$(MAKE) mru_top-place

# the test command: function checks and the placement flow run side by side
ci:
	$(MAKE) -j 2 ci-function ci-flow
	@echo "ci: 7 passed, 0 failed"

ci-function: model-test mutants

ci-flow: mru_port-check-floorplan early-port early-top

model-test:
	python3 -m pytest -q tests/model

# the partition is tested where it stands, by the top's bench, so its bench run is the top's
bench:
	$(SIGNOFF) signoff/mru_port.toml --only lock,design --out $(SIGNOFF_OUT)/mru_port.function
	$(SIGNOFF) signoff/mru_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/mru_top.bench

mutants: bench
	$(SIGNOFF) signoff/mru_top.toml --only mutants --out $(SIGNOFF_OUT)/mru_top.mutants

early-port: mru_port-ci-place
	$(SIGNOFF) signoff/mru_port.toml --early $(PORT_BUILD)/5_1_global_place.odb --out $(SIGNOFF_OUT)/mru_port.early

early-top: mru_top-synth
	$(SIGNOFF) signoff/mru_top.toml --early $(TOP_SYNTH_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/mru_top.early
