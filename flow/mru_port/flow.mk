PORT_FLOW_MK := $(lastword $(MAKEFILE_LIST))
PORT_FLOW := $(abspath $(dir $(PORT_FLOW_MK)))
MRU_ROOT := $(abspath $(PORT_FLOW)/../..)
include $(MRU_ROOT)/flow/synth/libraries.mk

PORT_BUILD ?= $(MRU_ROOT)/build/mru_port
PORT_SDC ?= $(MRU_ROOT)/constraints/mru_port.flow.sdc
# the flow SDC sources its shared parts from its own folder
PORT_SDC_FILES = $(sort $(wildcard $(dir $(PORT_SDC))mru_port.*.sdc))
PORT_VARIANT ?= base
PORT_ORFS := $(PORT_BUILD)/orfs
PORT_SYNTH_RESULTS := $(PORT_ORFS)/results/asap7/mru_port/$(PORT_VARIANT)
PORT_RTL := $(MRU_ROOT)/rtl/mru_pkg.sv $(sort $(wildcard $(MRU_ROOT)/rtl/common/*.sv)) \
            $(sort $(wildcard $(MRU_ROOT)/rtl/port/*.sv))

# a pinned thread count for every tool of both levels' stages: 14, where the stages run one at a time; CI, which
# runs the function checks beside the flow, sets 8
FLOW_THREADS ?= 14
NUM_CORES := $(FLOW_THREADS)
FLOW_HOME ?= /opt/orfs/flow
RUN_STAGE := $(MRU_ROOT)/flow/common/run_stage.sh
COMMON := $(MRU_ROOT)/flow/common
STAGE_TCL := $(COMMON)/stage.tcl $(COMMON)/pins.tcl $(COMMON)/checks.tcl $(PORT_FLOW)/settings.tcl

export BUILD_DIR = $(PORT_BUILD)
export SDC_FILE = $(PORT_SDC)
export SYNTH_RESULTS = $(PORT_SYNTH_RESULTS)
export ASAP7_USE_VT = $(MRU_USE_VT)
export DONT_USE_CELLS = $(MRU_FLOW_DONT_USE_CELLS) $(MRU_SETUP_REPAIR_CELLS)
export SETUP_REPAIR_CELLS = $(MRU_SETUP_REPAIR_CELLS)
export STAGE_SETTINGS = SDC_FILE ASAP7_USE_VT DONT_USE_CELLS SETUP_REPAIR_CELLS
export FLOW_HOME

ORFS_MAKE = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MRU_ROOT)/flow/synth/mru_port.mk WORK_HOME=$(PORT_ORFS) FLOW_VARIANT=$(PORT_VARIANT) \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(PORT_SDC) \
  "DONT_USE_CELLS=$(MRU_DONT_USE_CELLS) $(MRU_SETUP_REPAIR_CELLS)"
OPENROAD_STAGE = nice openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: mru_port-synth mru_port-floorplan mru_port-pdn mru_port-scan mru_port-place mru_port-ci-place

mru_port-synth:
	$(RUN_STAGE) $(PORT_BUILD)/stamps/1_synth $(PORT_SYNTH_RESULTS)/1_synth.odb $(PORT_BUILD)/logs/1_synth.log \
	  $(PORT_RTL) $(MRU_ROOT)/flow/synth/common.mk $(MRU_ROOT)/flow/synth/libraries.mk \
	  $(MRU_ROOT)/flow/synth/mru_port.mk $(PORT_SDC_FILES) -- \
	  sh -c '$(ORFS_MAKE) clean_synth && $(ORFS_MAKE) synth'
	grep "cells$$\|Chip area" $(PORT_ORFS)/reports/asap7/mru_port/$(PORT_VARIANT)/synth_stat.txt

mru_port-floorplan: mru_port-synth
	$(RUN_STAGE) $(PORT_BUILD)/stamps/2_floorplan $(PORT_BUILD)/2_floorplan.odb $(PORT_BUILD)/logs/2_floorplan.log \
	  $(PORT_BUILD)/stamps/1_synth $(PORT_FLOW)/floorplan.tcl $(PORT_FLOW)/pin_order.txt $(STAGE_TCL) $(PORT_SDC_FILES) -- \
	  $(OPENROAD_STAGE) $(PORT_FLOW)/floorplan.tcl

mru_port-pdn: mru_port-floorplan
	$(RUN_STAGE) $(PORT_BUILD)/stamps/3_pdn $(PORT_BUILD)/3_pdn.odb $(PORT_BUILD)/logs/3_pdn.log \
	  $(PORT_BUILD)/stamps/2_floorplan $(PORT_FLOW)/pdn.tcl $(STAGE_TCL) -- \
	  $(OPENROAD_STAGE) $(PORT_FLOW)/pdn.tcl

mru_port-scan: mru_port-pdn
	$(RUN_STAGE) $(PORT_BUILD)/stamps/4_scan $(PORT_BUILD)/4_scan.odb $(PORT_BUILD)/logs/4_scan.log \
	  $(PORT_BUILD)/stamps/3_pdn $(PORT_FLOW)/scan_swap.tcl $(STAGE_TCL) $(COMMON)/scan.tcl -- \
	  $(OPENROAD_STAGE) $(PORT_FLOW)/scan_swap.tcl

mru_port-global-place: mru_port-scan
	$(RUN_STAGE) $(PORT_BUILD)/stamps/5_1_global_place $(PORT_BUILD)/5_1_global_place.odb \
	  $(PORT_BUILD)/logs/5_1_global_place.log \
	  $(PORT_BUILD)/stamps/4_scan $(PORT_FLOW)/global_place.tcl $(STAGE_TCL) $(COMMON)/reports.tcl $(PORT_SDC_FILES) -- \
	  $(OPENROAD_STAGE) $(PORT_FLOW)/global_place.tcl

mru_port-scan-stitch: mru_port-global-place
	$(RUN_STAGE) $(PORT_BUILD)/stamps/5_2_scan_stitch $(PORT_BUILD)/5_2_scan_stitch.odb \
	  $(PORT_BUILD)/logs/5_2_scan_stitch.log \
	  $(PORT_BUILD)/stamps/5_1_global_place $(PORT_FLOW)/scan_stitch.tcl $(STAGE_TCL) $(COMMON)/scan.tcl -- \
	  $(OPENROAD_STAGE) $(PORT_FLOW)/scan_stitch.tcl

mru_port-place: mru_port-scan-stitch
	$(RUN_STAGE) $(PORT_BUILD)/stamps/5_3_place $(PORT_BUILD)/5_3_place.odb $(PORT_BUILD)/logs/5_3_place.log \
	  $(PORT_BUILD)/stamps/5_2_scan_stitch $(PORT_FLOW)/detail_place.tcl $(STAGE_TCL) $(COMMON)/reports.tcl \
	  $(COMMON)/layout_image.py $(PORT_SDC_FILES) -- \
	  $(OPENROAD_STAGE) $(PORT_FLOW)/detail_place.tcl

# stages after placement: common scripts, run with this level's settings
LEVEL_TCL := $(STAGE_TCL) $(COMMON)/level.tcl $(COMMON)/clock_tree.tcl $(COMMON)/scan.tcl $(COMMON)/reports.tcl
PORT_STAGE = LEVEL_FLOW=$(PORT_FLOW) $(RUN_STAGE)

.PHONY: mru_port-cts-tree mru_port-cts mru_port-cts-hold mru_port-global-route mru_port-global-route-hold \
  mru_port-global-route-slew mru_port-route mru_port-final mru_port-gds
mru_port-cts-tree: mru_port-place
	$(PORT_STAGE) $(PORT_BUILD)/stamps/6_1_cts $(PORT_BUILD)/6_1_cts.odb $(PORT_BUILD)/logs/6_1_cts.log \
	  $(PORT_BUILD)/stamps/5_3_place $(COMMON)/cts_tree.tcl $(LEVEL_TCL) $(PORT_SDC_FILES) -- \
	  $(OPENROAD_STAGE) $(COMMON)/cts_tree.tcl

mru_port-cts: mru_port-cts-tree
	$(PORT_STAGE) $(PORT_BUILD)/stamps/6_2_cts $(PORT_BUILD)/6_2_cts.odb $(PORT_BUILD)/logs/6_2_cts.log \
	  $(PORT_BUILD)/stamps/6_1_cts $(COMMON)/cts_repair.tcl $(LEVEL_TCL) $(PORT_SDC_FILES) -- \
	  $(OPENROAD_STAGE) $(COMMON)/cts_repair.tcl

mru_port-cts-hold: mru_port-cts
	$(PORT_STAGE) $(PORT_BUILD)/stamps/6_3_cts $(PORT_BUILD)/6_3_cts.odb $(PORT_BUILD)/logs/6_3_cts.log \
	  $(PORT_BUILD)/stamps/6_2_cts $(COMMON)/cts_hold.tcl $(LEVEL_TCL) $(PORT_SDC_FILES) -- \
	  $(OPENROAD_STAGE) $(COMMON)/cts_hold.tcl

# hold in shift mode, at the slow and then the fast corner
PORT_SHIFT = $(PORT_STAGE) $(PORT_BUILD)/stamps/$(2) $(PORT_BUILD)/$(2).odb $(PORT_BUILD)/logs/$(2).log \
	  $(PORT_BUILD)/stamps/$(1) $(COMMON)/cts_shift.tcl $(LEVEL_TCL) $(PORT_SDC_FILES) -- \
	  env SHIFT_INPUT=$(1) SHIFT_OUTPUT=$(2) SHIFT_CORNER=$(3) SHIFT_SDC=$(MRU_ROOT)/constraints/mru_port.shift.sdc \
	  $(OPENROAD_STAGE) $(COMMON)/cts_shift.tcl

.PHONY: mru_port-cts-shift-slow mru_port-cts-shift
mru_port-cts-shift-slow: mru_port-cts-hold
	$(call PORT_SHIFT,6_3_cts,6_4_cts,SS)

mru_port-cts-shift: mru_port-cts-shift-slow
	$(call PORT_SHIFT,6_4_cts,6_5_cts,FF)

mru_port-global-route: mru_port-cts-shift
	$(PORT_STAGE) $(PORT_BUILD)/stamps/7_1_grt $(PORT_BUILD)/7_1_grt.odb $(PORT_BUILD)/logs/7_1_grt.log \
	  $(PORT_BUILD)/stamps/6_5_cts $(COMMON)/global_route.tcl $(LEVEL_TCL) $(PORT_SDC_FILES) -- \
	  $(OPENROAD_STAGE) $(COMMON)/global_route.tcl

mru_port-global-route-hold: mru_port-global-route
	$(PORT_STAGE) $(PORT_BUILD)/stamps/7_1_hold $(PORT_BUILD)/7_1_hold.odb $(PORT_BUILD)/logs/7_1_hold.log \
	  $(PORT_BUILD)/stamps/7_1_grt $(COMMON)/global_route_hold.tcl $(LEVEL_TCL) $(PORT_SDC_FILES) -- \
	  $(OPENROAD_STAGE) $(COMMON)/global_route_hold.tcl

mru_port-global-route-slew: mru_port-global-route-hold
	$(PORT_STAGE) $(PORT_BUILD)/stamps/7_1_slew $(PORT_BUILD)/7_1_slew.odb $(PORT_BUILD)/logs/7_1_slew.log \
	  $(PORT_BUILD)/stamps/7_1_hold $(COMMON)/global_route_slew.tcl $(LEVEL_TCL) $(PORT_SDC_FILES) -- \
	  $(OPENROAD_STAGE) $(COMMON)/global_route_slew.tcl

mru_port-route: mru_port-global-route-slew
	$(PORT_STAGE) $(PORT_BUILD)/stamps/7_2_route $(PORT_BUILD)/7_2_route.odb $(PORT_BUILD)/logs/7_2_route.log \
	  $(PORT_BUILD)/stamps/7_1_slew $(COMMON)/detail_route.tcl $(LEVEL_TCL) -- \
	  $(OPENROAD_STAGE) $(COMMON)/detail_route.tcl

# ECO rounds on the routed database, one sign-off mode and corner each, the last stages of the chain:
# electrical, port buffers and setup in func at SS, on parasitics extracted from the routed wires; hold in shift
# at FF, whose port budgets count from scan_clk; hold in func at FF, after which every net is routed again from a
# fresh global route (a patch routing of the rounds' nets into the first routing did not converge in the
# partition, runs port-r4, port-r6 and port-r8; the fresh routing did, run port-r9); then electrical repair at SS
# on the new routes with a patch routing, hold at FF and electrical repair with a second patch routing
# (runs port-r9b, port-r9c and port-r10; doc/flow.rst); last, electrical repair in shift at SS with a patch
# routing, since shift mode loads the link outputs with the environment's 10 fF where func gives them 3 fF: after
# the func rounds an x1 inverter at link0_tx_data[46] drove 10 fF at 0.332 ns in shift at SS (run full-61e60e5).
PORT_ECO = $(PORT_STAGE) $(PORT_BUILD)/stamps/$(2) $(PORT_BUILD)/$(2).odb $(PORT_BUILD)/logs/$(2).log \
	  $(PORT_BUILD)/stamps/$(1) $(COMMON)/eco.tcl $(LEVEL_TCL) $(PORT_SDC_FILES) -- \
	  env ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_MODE=$(3) ECO_SDC=$(MRU_ROOT)/constraints/mru_port.$(3).sdc \
	  ECO_CORNER=$(4) ECO_ACTIONS="$(5)" $(OPENROAD_STAGE) $(COMMON)/eco.tcl

.PHONY: mru_port-eco-setup mru_port-eco-shift mru_port-eco-route mru_port-eco-slew mru_port-eco-hold mru_port-eco-func \
  mru_port-eco
mru_port-eco-setup: mru_port-route
	$(call PORT_ECO,7_2_route,7_3_eco_setup,func,SS,ports design setup)

mru_port-eco-shift: mru_port-eco-setup
	$(call PORT_ECO,7_3_eco_setup,7_4_eco_shift,shift,FF,hold)

mru_port-eco-route: mru_port-eco-shift
	$(call PORT_ECO,7_4_eco_shift,7_5_eco,func,FF,hold route)

mru_port-eco-slew: mru_port-eco-route
	$(call PORT_ECO,7_5_eco,7_6_eco,func,SS,design patch)

mru_port-eco-hold: mru_port-eco-slew
	$(call PORT_ECO,7_6_eco,7_7_eco,func,FF,hold)

mru_port-eco-func: mru_port-eco-hold
	$(call PORT_ECO,7_7_eco,7_8_eco,func,SS,design patch)

mru_port-eco: mru_port-eco-func
	$(call PORT_ECO,7_8_eco,7_9_eco,shift,SS,design patch)

mru_port-final: mru_port-eco
	$(PORT_STAGE) $(PORT_BUILD)/stamps/8_final $(PORT_BUILD)/8_final.odb $(PORT_BUILD)/logs/8_final.log \
	  $(PORT_BUILD)/stamps/7_9_eco $(COMMON)/final.tcl $(LEVEL_TCL) $(COMMON)/layout_image.py $(PORT_SDC_FILES) -- \
	  env FINAL_INPUT=7_9_eco $(OPENROAD_STAGE) $(COMMON)/final.tcl

# the flow's own merge streams the DEF beside the kit's cells; the kit's memories have no GDS
PORT_GDS_MAKE = $(ORFS_MAKE) GDS_ALLOW_EMPTY='fake.*'
mru_port-gds: mru_port-final
	$(RUN_STAGE) $(PORT_BUILD)/stamps/8_gds $(PORT_BUILD)/final.gds $(PORT_BUILD)/logs/8_gds.log \
	  $(PORT_BUILD)/stamps/8_final $(COMMON)/gds_image.py -- \
	  sh -c 'cp $(PORT_BUILD)/final.def $(PORT_SYNTH_RESULTS)/6_final.def && $(PORT_GDS_MAKE) do-gds \
	    && ! grep -q "Macro not found in LEF" $(PORT_ORFS)/logs/asap7/mru_port/$(PORT_VARIANT)/6_1_merge.log \
	    && cp $(PORT_SYNTH_RESULTS)/6_final.gds $(PORT_BUILD)/final.gds \
	    && $(PYTHON_EXE) $(MRU_ROOT)/flow/common/gds_image.py $(PORT_BUILD)/final.gds $(PORT_BUILD)/final.png 700 M6'

# abstract and timing views of the routed partition, one corner a session, from an SDC without driving cells
PORT_VIEW_SDC := $(MRU_ROOT)/constraints/mru_port.views.sdc

.PHONY: mru_port-views
mru_port-views: $(PORT_BUILD)/mru_port_SS.lib $(PORT_BUILD)/mru_port_TT.lib $(PORT_BUILD)/mru_port_FF.lib

$(PORT_BUILD)/mru_port_SS.lib $(PORT_BUILD)/mru_port_TT.lib $(PORT_BUILD)/mru_port_FF.lib: \
  $(PORT_BUILD)/mru_port_%.lib: mru_port-gds
	VIEW_CORNER=$* VIEW_SDC=$(PORT_VIEW_SDC) $(RUN_STAGE) $(PORT_BUILD)/stamps/9_views_$* $@ $(PORT_BUILD)/logs/9_views_$*.log \
	  $(PORT_BUILD)/stamps/8_final $(PORT_FLOW)/views.tcl $(STAGE_TCL) $(PORT_VIEW_SDC) \
	  $(MRU_ROOT)/constraints/mru_port.environment.sdc -- \
	  $(OPENROAD_STAGE) $(PORT_FLOW)/views.tcl

# floorplan and scan targets of a placed database
CHECK_FLOORPLAN = CHECK_LEVEL=mru_port CHECK_SETTINGS=$(PORT_FLOW)/settings.tcl \
  CHECK_RTLIL=$(PORT_SYNTH_RESULTS)/1_1_yosys_canonicalize.rtlil \
  $(OPENROAD_STAGE) $(MRU_ROOT)/scripts/check_floorplan.tcl

.PHONY: mru_port-check-floorplan
mru_port-check-floorplan: mru_port-place
	CHECK_DB=$(PORT_BUILD)/5_3_place.odb $(CHECK_FLOORPLAN) > $(PORT_BUILD)/logs/check_floorplan.log 2>&1 \
	  || { grep "FAIL\|Error" $(PORT_BUILD)/logs/check_floorplan.log; exit 1; }
	grep "check_floorplan" $(PORT_BUILD)/logs/check_floorplan.log
	$(CI_RECORD)

# the stages stop on unmatched constraints, illegal macros, unconnected supplies and an incomplete check_setup
mru_port-ci-place: mru_port-global-place
	CHECK_DB=$(PORT_BUILD)/5_1_global_place.odb $(CHECK_FLOORPLAN) > $(PORT_BUILD)/logs/check_floorplan_ci.log 2>&1 \
	  || { grep "FAIL\|Error" $(PORT_BUILD)/logs/check_floorplan_ci.log; exit 1; }
	grep "check_floorplan" $(PORT_BUILD)/logs/check_floorplan_ci.log

ifeq ($(firstword $(MAKEFILE_LIST)),$(PORT_FLOW_MK))
.PHONY: synth floorplan pdn scan place ci-place check-floorplan
synth: mru_port-synth
floorplan: mru_port-floorplan
pdn: mru_port-pdn
scan: mru_port-scan
place: mru_port-place
ci-place: mru_port-ci-place
check-floorplan: mru_port-check-floorplan
endif
