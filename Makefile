MRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include flow/mru_port/flow.mk
include flow/mru_top/flow.mk
include scripts/timing/timing.mk
include scripts/sim/sim.mk
include scripts/units/units.mk
include eco/eco.mk

SIGNOFF_OUT := build/signoff
SIGNOFF_CORES := 4
SIGNOFF = nice signoff run -j $(SIGNOFF_CORES)

.DEFAULT_GOAL := ci
.PHONY: ci ci-function ci-flow model-test bench coverage mutants early-port early-top top-place signoff signoff-port signoff-top \
  project-checks ci-netsim

# the top reads the placed partition's views; a separate make keeps each level's stage settings apart
top-place:
	$(MAKE) mru_port-views
	$(MAKE) mru_top-place

# the test command: function checks and the placement flow run side by side; each step that passes adds its
# line to build/ci/steps.txt, and the count is taken from there
CI_STEPS := model-test unit-tests bench coverage mutants eco-model-test eco-patch-test eco-bench eco-coverage eco-mutants \
  mru_port-check-floorplan early-port early-top ci-netsim
CI_RECORD = @mkdir -p build/ci && echo "PASS $@" >> build/ci/steps.txt
ci:
	@rm -f build/ci/steps.txt
	@$(MAKE) -j 2 FLOW_THREADS=8 ci-function ci-flow; status=$$?; \
	  passed=$$(grep -c '^PASS' build/ci/steps.txt 2>/dev/null || true); missing=""; \
	  for step in $(CI_STEPS); do grep -qx "PASS $$step" build/ci/steps.txt 2>/dev/null || missing="$$missing $$step"; done; \
	  echo "ci: $${passed:-0} of $(words $(CI_STEPS)) steps passed$${missing:+, failed or not reached:$$missing}"; \
	  test $$status -eq 0 -a -z "$$missing"

ci-function: model-test unit-tests coverage mutants eco-model-test eco-patch-test eco-mutants

ci-flow: mru_port-check-floorplan early-port early-top ci-netsim

# the scan flush of the placed partition and the four-state run of the RTL
ci-netsim: mru_port-place
	$(MAKE) netsim-flush-port NETSIM_PORT_ODB=$(PORT_BUILD)/5_3_place.odb
	$(MAKE) netsim-four-state
	$(CI_RECORD)

model-test:
	python3 -m pytest -q tests/model
	$(CI_RECORD)

# the partition is tested where it stands, by the top's bench, so its bench run is the top's
bench:
	$(SIGNOFF) signoff/mru_port.toml --only lock,design --out $(SIGNOFF_OUT)/mru_port.function
	$(SIGNOFF) signoff/mru_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/mru_top.bench
	$(CI_RECORD)

coverage: bench
	$(SIGNOFF) signoff/mru_top.toml --only coverage --out $(SIGNOFF_OUT)/mru_top.coverage
	$(CI_RECORD)

mutants: coverage
	$(SIGNOFF) signoff/mru_top.toml --only mutants --out $(SIGNOFF_OUT)/mru_top.mutants
	$(CI_RECORD)

# on the stitched placement: before the chains exist, the functional mode's false path from scan_in matches nothing
early-port: mru_port-ci-place mru_port-place
	$(SIGNOFF) signoff/mru_port.toml --early $(PORT_BUILD)/5_3_place.odb --out $(SIGNOFF_OUT)/mru_port.early
	$(CI_RECORD)

early-top: mru_top-synth
	$(SIGNOFF) signoff/mru_top.toml --early $(TOP_SYNTH_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/mru_top.early
	$(CI_RECORD)

# views for chip integration from both levels' change stages (release 1.3), generated into build/handoff and listed
# in its MANIFEST; release 1.1's own databases are the change's base and are not handed off
HANDOFF_DIR := build/handoff

.PHONY: handoff
handoff:
	$(MAKE) mru_top-change-gds
	HANDOFF_DIR=$(HANDOFF_DIR) TOP_BUILD=$(TOP_ECO_BUILD) PORT_BUILD=$(PORT_ECO_BUILD) FLOW_HOME=$(FLOW_HOME) \
	  ASAP7_USE_VT="$(MRU_USE_VT)" HANDOFF_RELEASE="release 1.3, an ECO on release 1.1's databases" \
	  flow/mru_top/handoff.sh

# every level from its RTL to GDS, then sign-off of the partition and of the top in both modes and every corner;
# the top's run goes on after a failing partition run, so that every miss of both is known
SIGNOFF_FULL = nice signoff run -j 8

signoff-port:
	$(MAKE) mru_port-views
	$(SIGNOFF_FULL) signoff/mru_port.toml --out $(SIGNOFF_OUT)/mru_port > build/signoff_mru_port.log 2>&1; \
	  status=$$?; tail -n 3 build/signoff_mru_port.log; exit $$status

signoff-top:
	$(MAKE) mru_top-gds
	$(SIGNOFF_FULL) signoff/mru_top.toml --out $(SIGNOFF_OUT)/mru_top > build/signoff_mru_top.log 2>&1; \
	  status=$$?; tail -n 3 build/signoff_mru_top.log; exit $$status

# the project's own checks on the final databases, each in turn, every one run whatever the others give
PROJECT_CHECKS := timing timing-negative netsim-flush-port netsim-flush-top netsim-divider netsim-four-state \
  netsim-four-state-netlist netsim-negative
CHECKS_DIR ?= build/checks
project-checks:
	@mkdir -p $(CHECKS_DIR); status=0; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/$$check.log 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check ($(CHECKS_DIR)/$$check.log)"; status=1; fi; \
	done; exit $$status

# Both levels from RTL: the top's stages, its change stages and the change's sign-off of the top run in front,
# and the partition's stages and sign-offs, the top's release 1.1 sign-off and the project's checks beside them at
# a lower priority (scripts/make_signoff.sh). Release 1.3's change follows on release 1.1's databases (eco/eco.mk).
signoff:
	MAKE="$(MAKE)" scripts/make_signoff.sh
