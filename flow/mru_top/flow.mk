TOP_FLOW_MK := $(lastword $(MAKEFILE_LIST))
TOP_FLOW := $(abspath $(dir $(TOP_FLOW_MK)))
MRU_ROOT := $(abspath $(TOP_FLOW)/../..)
include $(MRU_ROOT)/flow/synth/libraries.mk

TOP_BUILD ?= $(MRU_ROOT)/build/mru_top
TOP_SDC ?= $(MRU_ROOT)/constraints/mru_top.flow.sdc
TOP_SDC_FILES = $(sort $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))mru_top.*.sdc))
TOP_VARIANT ?= base
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_SYNTH_RESULTS := $(TOP_ORFS)/results/asap7/mru_top/$(TOP_VARIANT)
TOP_SYNTH_STAT := $(TOP_ORFS)/reports/asap7/mru_top/$(TOP_VARIANT)/synth_stat.txt
TOP_RTL := $(MRU_ROOT)/rtl/mru_pkg.sv $(sort $(wildcard $(MRU_ROOT)/rtl/common/*.sv)) \
           $(sort $(wildcard $(MRU_ROOT)/rtl/port/*.sv)) $(sort $(wildcard $(MRU_ROOT)/rtl/top/*.sv))

# the partition's views: its abstract and timing model once it is placed, and its synthesis statistics
PORT_BUILD ?= $(MRU_ROOT)/build/mru_port
PORT_LEF ?= $(PORT_BUILD)/mru_port.lef
PORT_LIB ?= $(PORT_BUILD)/mru_port_SS.lib
PORT_SYNTH_STAT ?= $(PORT_BUILD)/orfs/reports/asap7/mru_port/base/synth_stat.txt

# four threads for synthesis, which CI runs beside the partition's flow, and the pinned FLOW_THREADS of the
# partition's flow (14; 8 in CI) for the OpenROAD stages
TOP_CORES := 4
FLOW_THREADS ?= 14
FLOW_HOME ?= /opt/orfs/flow
RUN_STAGE := $(MRU_ROOT)/flow/common/run_stage.sh
TOP_COMMON_TCL := $(addprefix $(MRU_ROOT)/flow/common/,stage.tcl pins.tcl checks.tcl reports.tcl scan.tcl layout_image.py) \
                  $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/black_boxes.tcl
TOP_VIEWS := $(PORT_LEF) $(PORT_LIB) $(PORT_SYNTH_STAT)
PORT_CORNER_LIBS := $(PORT_LIB) $(subst _SS.lib,_TT.lib,$(PORT_LIB)) $(subst _SS.lib,_FF.lib,$(PORT_LIB))
PORT_GDS ?= $(PORT_BUILD)/final.gds

# The settings reach the stages as private target variables, so that this fragment and the partition's share
# one make: the partition's targets, built as prerequisites here, keep their own. A pattern rule's private
# exports do not reach the recipes, so the targets are listed.
TOP_STAGES := mru_top-synth mru_top-floorplan mru_top-pdn mru_top-scan mru_top-global-place mru_top-scan-stitch \
  mru_top-place mru_top-cts-tree mru_top-cts mru_top-cts-hold mru_top-cts-shift-slow mru_top-cts-shift \
  mru_top-global-route mru_top-global-route-hold mru_top-global-route-slew mru_top-route mru_top-eco-setup mru_top-eco-shift mru_top-eco-hold mru_top-eco \
  mru_top-trunk-layers mru_top-final mru_top-gds mru_top-func-setup
$(TOP_STAGES): private export BUILD_DIR = $(TOP_BUILD)
$(TOP_STAGES): private export SDC_FILE = $(TOP_SDC)
$(TOP_STAGES): private export SYNTH_RESULTS = $(TOP_SYNTH_RESULTS)
$(TOP_STAGES): private export SYNTH_NETLIST = $(TOP_SYNTH_RESULTS)/1_2_yosys.v
$(TOP_STAGES): private export PORT_LEF := $(PORT_LEF)
$(TOP_STAGES): private export PORT_LIB := $(PORT_LIB)
$(TOP_STAGES): private export PORT_SYNTH_STAT := $(PORT_SYNTH_STAT)
$(TOP_STAGES): private export ASAP7_USE_VT = $(MRU_USE_VT)
$(TOP_STAGES): private export DONT_USE_CELLS = $(MRU_FLOW_DONT_USE_CELLS) $(MRU_SETUP_REPAIR_CELLS)
$(TOP_STAGES): private export SETUP_REPAIR_CELLS = $(MRU_SETUP_REPAIR_CELLS)
$(TOP_STAGES): private export STAGE_SETTINGS = SDC_FILE ASAP7_USE_VT DONT_USE_CELLS SETUP_REPAIR_CELLS PORT_LEF PORT_LIB
$(TOP_STAGES): private export FLOW_HOME := $(FLOW_HOME)
$(TOP_STAGES): private export LEVEL_FLOW := $(TOP_FLOW)

TOP_ORFS_MAKE = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MRU_ROOT)/flow/synth/mru_top.mk WORK_HOME=$(TOP_ORFS) FLOW_VARIANT=$(TOP_VARIANT) \
  NUM_CORES=$(TOP_CORES) SDC_FILE=$(TOP_SDC) "DONT_USE_CELLS=$(MRU_DONT_USE_CELLS) $(MRU_SETUP_REPAIR_CELLS)"
TOP_OPENROAD = nice openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: $(TOP_STAGES)

# the partitions stay black boxes, so synthesis stops at the netlist, before ORFS links a database
mru_top-synth:
	$(RUN_STAGE) $(TOP_BUILD)/stamps/1_synth $(TOP_SYNTH_RESULTS)/1_2_yosys.v $(TOP_BUILD)/logs/1_synth.log \
	  $(TOP_RTL) $(MRU_ROOT)/flow/synth/common.mk $(MRU_ROOT)/flow/synth/libraries.mk \
	  $(MRU_ROOT)/flow/synth/mru_top.mk $(TOP_SDC_FILES) -- \
	  sh -c '$(TOP_ORFS_MAKE) clean_synth && $(TOP_ORFS_MAKE) $(TOP_SYNTH_RESULTS)/1_2_yosys.v'
	grep -A1 "Chip area\|Number of cells" $(TOP_SYNTH_STAT) | head -4

mru_top-floorplan: mru_top-synth
	$(RUN_STAGE) $(TOP_BUILD)/stamps/2_floorplan $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/logs/2_floorplan.log \
	  $(TOP_BUILD)/stamps/1_synth $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pin_order.txt $(TOP_COMMON_TCL) $(TOP_SDC_FILES) \
	  $(TOP_VIEWS) -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl

mru_top-pdn: mru_top-floorplan
	$(RUN_STAGE) $(TOP_BUILD)/stamps/3_pdn $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/logs/3_pdn.log \
	  $(TOP_BUILD)/stamps/2_floorplan $(TOP_FLOW)/pdn.tcl $(TOP_COMMON_TCL) -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl

mru_top-scan: mru_top-pdn
	$(RUN_STAGE) $(TOP_BUILD)/stamps/4_scan $(TOP_BUILD)/4_scan.odb $(TOP_BUILD)/logs/4_scan.log \
	  $(TOP_BUILD)/stamps/3_pdn $(TOP_FLOW)/scan_swap.tcl $(TOP_COMMON_TCL) -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/scan_swap.tcl

mru_top-global-place: mru_top-scan
	$(RUN_STAGE) $(TOP_BUILD)/stamps/5_1_global_place $(TOP_BUILD)/5_1_global_place.odb \
	  $(TOP_BUILD)/logs/5_1_global_place.log \
	  $(TOP_BUILD)/stamps/4_scan $(TOP_FLOW)/global_place.tcl $(TOP_COMMON_TCL) $(TOP_SDC_FILES) -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/global_place.tcl

mru_top-scan-stitch: mru_top-global-place
	$(RUN_STAGE) $(TOP_BUILD)/stamps/5_2_scan_stitch $(TOP_BUILD)/5_2_scan_stitch.odb \
	  $(TOP_BUILD)/logs/5_2_scan_stitch.log \
	  $(TOP_BUILD)/stamps/5_1_global_place $(TOP_FLOW)/scan_stitch.tcl $(TOP_COMMON_TCL) -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/scan_stitch.tcl

mru_top-place: mru_top-scan-stitch
	$(RUN_STAGE) $(TOP_BUILD)/stamps/5_3_place $(TOP_BUILD)/5_3_place.odb $(TOP_BUILD)/logs/5_3_place.log \
	  $(TOP_BUILD)/stamps/5_2_scan_stitch $(TOP_FLOW)/detail_place.tcl $(TOP_COMMON_TCL) $(TOP_SDC_FILES) -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/detail_place.tcl

# stages after placement: the common scripts with this level's settings
TOP_LEVEL_TCL := $(TOP_COMMON_TCL) $(addprefix $(MRU_ROOT)/flow/common/,level.tcl clock_tree.tcl) $(PORT_CORNER_LIBS)
# The GDS stage reads its own design configuration, which appends the partition's abstract to the LEF list (see
# gds_config.mk). The layer file is made again each time, since ORFS's rule does not depend on the LEF list.
TOP_GDS_MAKE = $(TOP_ORFS_MAKE) DESIGN_CONFIG=$(TOP_FLOW)/gds_config.mk GDS_ALLOW_EMPTY='fake.*' \
  ADDITIONAL_GDS=$(PORT_GDS) MRU_GDS_LEFS=$(PORT_LEF)

mru_top-cts-tree: mru_top-place
	$(RUN_STAGE) $(TOP_BUILD)/stamps/6_1_cts $(TOP_BUILD)/6_1_cts.odb $(TOP_BUILD)/logs/6_1_cts.log \
	  $(TOP_BUILD)/stamps/5_3_place $(TOP_FLOW)/clock_tree.tcl $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/clock_tree.tcl

mru_top-cts: mru_top-cts-tree
	$(RUN_STAGE) $(TOP_BUILD)/stamps/6_2_cts $(TOP_BUILD)/6_2_cts.odb $(TOP_BUILD)/logs/6_2_cts.log \
	  $(TOP_BUILD)/stamps/6_1_cts $(MRU_ROOT)/flow/common/cts_repair.tcl $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  $(TOP_OPENROAD) $(MRU_ROOT)/flow/common/cts_repair.tcl

mru_top-cts-hold: mru_top-cts
	$(RUN_STAGE) $(TOP_BUILD)/stamps/6_3_cts $(TOP_BUILD)/6_3_cts.odb $(TOP_BUILD)/logs/6_3_cts.log \
	  $(TOP_BUILD)/stamps/6_2_cts $(MRU_ROOT)/flow/common/cts_hold.tcl $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  $(TOP_OPENROAD) $(MRU_ROOT)/flow/common/cts_hold.tcl

# hold in shift mode, at the slow and then the fast corner
TOP_SHIFT = $(RUN_STAGE) $(TOP_BUILD)/stamps/$(2) $(TOP_BUILD)/$(2).odb $(TOP_BUILD)/logs/$(2).log \
	  $(TOP_BUILD)/stamps/$(1) $(MRU_ROOT)/flow/common/cts_shift.tcl $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  env SHIFT_INPUT=$(1) SHIFT_OUTPUT=$(2) SHIFT_CORNER=$(3) SHIFT_SDC=$(MRU_ROOT)/constraints/mru_top.shift.sdc \
	  $(TOP_OPENROAD) $(MRU_ROOT)/flow/common/cts_shift.tcl

mru_top-cts-shift-slow: mru_top-cts-hold
	$(call TOP_SHIFT,6_3_cts,6_4_cts,SS)

mru_top-cts-shift: mru_top-cts-shift-slow
	$(call TOP_SHIFT,6_4_cts,6_5_cts,FF)

mru_top-global-route: mru_top-cts-shift
	$(RUN_STAGE) $(TOP_BUILD)/stamps/7_1_grt $(TOP_BUILD)/7_1_grt.odb $(TOP_BUILD)/logs/7_1_grt.log \
	  $(TOP_BUILD)/stamps/6_5_cts $(MRU_ROOT)/flow/common/global_route.tcl $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  $(TOP_OPENROAD) $(MRU_ROOT)/flow/common/global_route.tcl

mru_top-global-route-hold: mru_top-global-route
	$(RUN_STAGE) $(TOP_BUILD)/stamps/7_1_hold $(TOP_BUILD)/7_1_hold.odb $(TOP_BUILD)/logs/7_1_hold.log \
	  $(TOP_BUILD)/stamps/7_1_grt $(MRU_ROOT)/flow/common/global_route_hold.tcl $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  $(TOP_OPENROAD) $(MRU_ROOT)/flow/common/global_route_hold.tcl

mru_top-global-route-slew: mru_top-global-route-hold
	$(RUN_STAGE) $(TOP_BUILD)/stamps/7_1_slew $(TOP_BUILD)/7_1_slew.odb $(TOP_BUILD)/logs/7_1_slew.log \
	  $(TOP_BUILD)/stamps/7_1_hold $(MRU_ROOT)/flow/common/global_route_slew.tcl $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  $(TOP_OPENROAD) $(MRU_ROOT)/flow/common/global_route_slew.tcl

mru_top-route: mru_top-global-route-slew
	$(RUN_STAGE) $(TOP_BUILD)/stamps/7_2_route $(TOP_BUILD)/7_2_route.odb $(TOP_BUILD)/logs/7_2_route.log \
	  $(TOP_BUILD)/stamps/7_1_slew $(MRU_ROOT)/flow/common/detail_route.tcl $(TOP_LEVEL_TCL) -- \
	  $(TOP_OPENROAD) $(MRU_ROOT)/flow/common/detail_route.tcl

# ECO rounds on the routed database, as at the partition: func at SS, shift at FF, func at FF and the patch
# routing, before the trunk stage below. A round whose patch routing stops on pins without access point (DRT-1231)
# runs again in a fresh session with those pins' nets unrouted (flow/mru_top/eco_round.sh and eco.tcl).
TOP_ECO = $(RUN_STAGE) $(TOP_BUILD)/stamps/$(2) $(TOP_BUILD)/$(2).odb $(TOP_BUILD)/logs/$(2).log \
	  $(TOP_BUILD)/stamps/$(1) $(TOP_FLOW)/eco_round.sh $(TOP_FLOW)/eco.tcl $(MRU_ROOT)/flow/common/eco.tcl \
	  $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  env ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_MODE=$(3) ECO_SDC=$(MRU_ROOT)/constraints/mru_top.$(3).sdc \
	  ECO_CORNER=$(4) ECO_ACTIONS="$(5)" ECO_ACCESS_NETS=$(TOP_BUILD)/$(2).access_nets \
	  $(TOP_FLOW)/eco_round.sh $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl

.PHONY: mru_top-eco-setup mru_top-eco-shift mru_top-eco-hold mru_top-eco
mru_top-eco-setup: mru_top-route
	$(call TOP_ECO,7_2_route,7_3_eco_setup,func,SS,ports design setup)

mru_top-eco-shift: mru_top-eco-setup
	$(call TOP_ECO,7_3_eco_setup,7_4_eco_shift,shift,FF,hold)

mru_top-eco-hold: mru_top-eco-shift
	$(call TOP_ECO,7_4_eco_shift,7_5_eco,func,FF,hold patch)

# electrical repair at SS on the extracted patched wires, and a second patch routing; not in the chain. With the
# detours gone, the func FF round's patched database reads setup +17.1 ps and no electrical miss at SS, and its
# sign-off passes (run top-r11); this round's repair to the 20% margins then buffered 53 nets, whose patch routing
# stalled at 49 violations in the strip after 7 passes (run full-726af1e)
mru_top-eco: mru_top-eco-hold
	$(call TOP_ECO,7_5_eco,7_6_eco,func,SS,design patch)

# functional setup at SS on a stage database before detailed routing, to compare runs (estimates only)
FUNC_SETUP_STAGE ?= 7_1_hold
mru_top-func-setup:
	FUNC_SETUP_DB=$(TOP_BUILD)/$(FUNC_SETUP_STAGE).odb FUNC_SETUP_SDC=$(MRU_ROOT)/constraints/mru_top.func.sdc \
	  FUNC_SETUP_REPORT=$(TOP_BUILD)/reports/$(FUNC_SETUP_STAGE).func_setup.txt \
	  $(TOP_OPENROAD) $(MRU_ROOT)/flow/common/stage_func_setup.tcl > $(TOP_BUILD)/logs/$(FUNC_SETUP_STAGE).func_setup.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/$(FUNC_SETUP_STAGE).func_setup.log; exit 1; }
	head -n 2 $(TOP_BUILD)/reports/$(FUNC_SETUP_STAGE).func_setup.txt

# the clock trunk's nets routed again on M6 and M7 on the patched database; the last stage of the chain
# (flow/mru_top/trunk_layers.tcl)
mru_top-trunk-layers: mru_top-eco-hold
	$(RUN_STAGE) $(TOP_BUILD)/stamps/7_7_trunk_layers $(TOP_BUILD)/7_7_trunk_layers.odb \
	  $(TOP_BUILD)/logs/7_7_trunk_layers.log \
	  $(TOP_BUILD)/stamps/7_5_eco $(TOP_FLOW)/trunk_layers.tcl $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/trunk_layers.tcl

mru_top-final: mru_top-trunk-layers
	$(RUN_STAGE) $(TOP_BUILD)/stamps/8_final $(TOP_BUILD)/8_final.odb $(TOP_BUILD)/logs/8_final.log \
	  $(TOP_BUILD)/stamps/7_7_trunk_layers $(MRU_ROOT)/flow/common/final.tcl $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  env FINAL_INPUT=7_7_trunk_layers $(TOP_OPENROAD) $(MRU_ROOT)/flow/common/final.tcl

mru_top-gds: mru_top-final
	$(RUN_STAGE) $(TOP_BUILD)/stamps/8_gds $(TOP_BUILD)/final.gds $(TOP_BUILD)/logs/8_gds.log \
	  $(TOP_BUILD)/stamps/8_final $(PORT_GDS) $(TOP_FLOW)/gds_config.mk $(MRU_ROOT)/flow/common/gds_image.py -- \
	  sh -c 'cp $(TOP_BUILD)/final.def $(TOP_SYNTH_RESULTS)/6_final.def \
	    && rm -f $(TOP_ORFS)/objects/asap7/mru_top/$(TOP_VARIANT)/klayout.lyt && $(TOP_GDS_MAKE) do-gds \
	    && ! grep -q "Macro not found in LEF" $(TOP_ORFS)/logs/asap7/mru_top/$(TOP_VARIANT)/6_1_merge.log \
	    && cp $(TOP_SYNTH_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds \
	    && $(PYTHON_EXE) $(MRU_ROOT)/flow/common/gds_image.py $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png 700 M7'

ifeq ($(firstword $(MAKEFILE_LIST)),$(TOP_FLOW_MK))
# run alone, the partition's views are taken as they stand; a missing one stops the floorplan stage
.PHONY: mru_port-views synth floorplan pdn scan place
mru_port-views:
synth: mru_top-synth
floorplan: mru_top-floorplan
pdn: mru_top-pdn
scan: mru_top-scan
place: mru_top-place
endif

# floorplan targets of the placed top: outline, keep-out, pin sides, macros, layers, scan flops
.PHONY: mru_top-check-floorplan
mru_top-check-floorplan: mru_top-place
	CHECK_DB=$(TOP_BUILD)/5_3_place.odb CHECK_LEVEL=mru_top CHECK_SETTINGS=$(TOP_FLOW)/settings.tcl \
	  CHECK_RTLIL=$(TOP_SYNTH_RESULTS)/1_1_yosys_canonicalize.rtlil \
	  $(TOP_OPENROAD) $(MRU_ROOT)/scripts/check_floorplan.tcl > $(TOP_BUILD)/logs/check_floorplan.log 2>&1 \
	  || { grep "FAIL\|Error" $(TOP_BUILD)/logs/check_floorplan.log; exit 1; }
	grep "check_floorplan" $(TOP_BUILD)/logs/check_floorplan.log
