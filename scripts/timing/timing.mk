TIMING_MK := $(lastword $(MAKEFILE_LIST))
TIMING_SCRIPTS := $(abspath $(dir $(TIMING_MK)))
MRU_ROOT ?= $(abspath $(TIMING_SCRIPTS)/../..)
include $(MRU_ROOT)/flow/synth/libraries.mk

TIMING_OUT ?= $(MRU_ROOT)/build/timing
TIMING_CORES := 4
FLOW_HOME ?= /opt/orfs/flow
TIMING_RUN := $(TIMING_SCRIPTS)/run.sh
TIMING_ENV = env FLOW_HOME=$(FLOW_HOME) "ASAP7_USE_VT=$(MRU_USE_VT)"
TIMING_OPENROAD = nice openroad -no_init -no_splash -threads $(TIMING_CORES) -exit
TIMING_STA = nice sta -no_init -no_splash -threads $(TIMING_CORES) -exit

# inputs
TIMING_PORT_BUILD ?= $(MRU_ROOT)/build/mru_port
TIMING_TOP_BUILD ?= $(MRU_ROOT)/build/mru_top
TIMING_PORT_DB ?= $(TIMING_PORT_BUILD)/8_final.odb
TIMING_TOP_DB ?= $(TIMING_TOP_BUILD)/8_final.odb
TIMING_PORT_PLACED_DB ?= $(TIMING_PORT_BUILD)/5_3_place.odb
# a final database is read with its extracted parasitics, any other with the placement estimate
TIMING_PORT_SPEF ?= $(if $(filter %/8_final.odb,$(TIMING_PORT_DB)),$(dir $(TIMING_PORT_DB))final.spef)
TIMING_TOP_SPEF ?= $(if $(filter %/8_final.odb,$(TIMING_TOP_DB)),$(dir $(TIMING_TOP_DB))final.spef)
TIMING_PORT_SPEF_SS ?= $(TIMING_PORT_SPEF)
TIMING_PORT_SPEF_FF ?= $(TIMING_PORT_SPEF)
TIMING_TOP_SPEF_SS ?= $(TIMING_TOP_SPEF)
TIMING_TOP_SPEF_FF ?= $(TIMING_TOP_SPEF)
TIMING_PORT_LIB_SS ?= $(TIMING_PORT_BUILD)/mru_port_SS.lib
TIMING_PORT_LIB_FF ?= $(TIMING_PORT_BUILD)/mru_port_FF.lib
TIMING_CELLS_PORT_DB ?= $(TIMING_PORT_DB)
TIMING_CELLS_TOP_DB ?= $(TIMING_TOP_DB)
TIMING_PORT_NETLIST ?= $(TIMING_PORT_BUILD)/final.v
TIMING_TOP_NETLIST ?= $(TIMING_TOP_BUILD)/final.v
TIMING_FLAT_PORT_SPEF_SS ?= $(TIMING_PORT_BUILD)/final.spef
TIMING_FLAT_PORT_SPEF_FF ?= $(TIMING_PORT_BUILD)/final.spef
TIMING_FLAT_TOP_SPEF_SS ?= $(TIMING_TOP_BUILD)/final.spef
TIMING_FLAT_TOP_SPEF_FF ?= $(TIMING_TOP_BUILD)/final.spef
TIMING_SDC_DIR ?= $(MRU_ROOT)/constraints

# the specification's limits, in ps and percent
TIMING_CORE_INSERTION_PS ?= 600
TIMING_BRIDGE_INSERTION_PS ?= 520
TIMING_CELL_INSERTION_PS ?= 700
TIMING_CFG_INSERTION_PS ?= 420
TIMING_PORT_INSERTION_PS ?= 220
# a partition's own clk_cell share: the clk_core share plus the 100 ps that clk_cell's insertion target exceeds
# clk_core's (Specification, Floorplan and clocking)
TIMING_PORT_CELL_INSERTION_PS ?= 320
TIMING_SKEW_PS ?= 100
TIMING_CFG_SKEW_PS ?= 80
TIMING_CROSSING_PS ?= 100
TIMING_SLVT_PCT ?= 28
TIMING_UTILIZATION_PCT ?= 52
TIMING_UTILIZATION_BAND_PCT ?= 2
TIMING_MEMORY_COUNT ?= 20
TIMING_FLAT_PATHS ?= 20
# register clock pins on one net above which no tree is taken to be built
TIMING_TREE_FANOUT ?= 100

TIMING_PORT_LIMITS = tree_fanout $(TIMING_TREE_FANOUT) clocks {clk_core clk_cell} crossings {clk_core clk_cell} \
  crossing $(TIMING_CROSSING_PS) insertion {clk_core $(TIMING_PORT_INSERTION_PS) clk_cell $(TIMING_PORT_CELL_INSERTION_PS)} \
  skew {clk_core $(TIMING_SKEW_PS) clk_cell $(TIMING_SKEW_PS)}
TIMING_TOP_LIMITS = tree_fanout $(TIMING_TREE_FANOUT) clocks {clk_core clk_cfg} crossings {clk_core clk_cfg} \
  crossing $(TIMING_CROSSING_PS) bridge_insertion $(TIMING_BRIDGE_INSERTION_PS) \
  insertion {clk_core $(TIMING_CORE_INSERTION_PS) clk_cfg $(TIMING_CFG_INSERTION_PS) clk_cell $(TIMING_CELL_INSERTION_PS)} \
  skew {clk_core $(TIMING_SKEW_PS) clk_cfg $(TIMING_CFG_SKEW_PS) clk_cell $(TIMING_SKEW_PS)}

# one clocks session: output stem, level, mode, corner, scope (clocks or slew), database, SDC, SPEF, limits
timing_clocks = $(TIMING_RUN) $(1).log $(10) -- $(TIMING_ENV) TIMING_LEVEL=$(2) TIMING_MODE=$(3) \
  TIMING_CORNER=$(4) TIMING_SCOPE=$(5) TIMING_DB=$(6) TIMING_SDC=$(7) TIMING_SPEF=$(8) TIMING_LIMITS='$(9)' \
  TIMING_REPORT=$(1).rpt TIMING_FIGURES=$(1).figures PORT_LIB=$(TIMING_PORT_LIB_$(4)) \
  TIMING_PARTITION_FIGURES=$(TIMING_OUT)/mru_port/clocks_func_$(4).figures $(TIMING_OPENROAD) $(TIMING_SCRIPTS)/clocks.tcl

# one cells session: output stem, partition database, top database, SLVT limit, utilization target
timing_cells = $(TIMING_RUN) $(1).log $(6) -- $(TIMING_ENV) TIMING_PORT_DB=$(2) TIMING_TOP_DB=$(3) \
  TIMING_SLVT_PCT=$(4) TIMING_UTILIZATION_PCT=$(5) TIMING_UTILIZATION_BAND_PCT=$(TIMING_UTILIZATION_BAND_PCT) \
  TIMING_MEMORY_COUNT=$(TIMING_MEMORY_COUNT) TIMING_REPORT=$(1).rpt $(TIMING_OPENROAD) $(TIMING_SCRIPTS)/cells.tcl

# one flat session: output stem, mode, corner, partition SPEF
timing_flat = $(TIMING_RUN) $(1).log $(5) -- $(TIMING_ENV) TIMING_MODE=$(2) TIMING_CORNER=$(3) \
  TIMING_SDC=$(TIMING_SDC_DIR)/mru_top.$(2).sdc TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) \
  TIMING_PORT_NETLIST=$(TIMING_PORT_NETLIST) TIMING_TOP_SPEF=$(TIMING_FLAT_TOP_SPEF_$(3)) TIMING_PORT_SPEF=$(4) \
  TIMING_PATHS=$(TIMING_FLAT_PATHS) TIMING_REPORT=$(1).rpt $(TIMING_STA) $(TIMING_SCRIPTS)/flat.tcl

.PHONY: timing timing-clocks timing-cells timing-flat timing-negative

timing:
	@status=0; \
	$(MAKE) --no-print-directory timing-clocks || status=1; \
	$(MAKE) --no-print-directory timing-cells || status=1; \
	$(MAKE) --no-print-directory timing-flat || status=1; \
	exit $$status

# the top adds the partition's figures at the same corner, so the partition runs first; the shift sessions
# look only for a clock-path slew limit and measure against it
timing-clocks:
	@status=0; \
	$(foreach corner,SS FF,$(call timing_clocks,$(TIMING_OUT)/mru_port/clocks_func_$(corner),mru_port,func,$(corner),clocks,$(TIMING_PORT_DB),$(TIMING_SDC_DIR)/mru_port.func.sdc,$(TIMING_PORT_SPEF_$(corner)),$(TIMING_PORT_LIMITS)) || status=1;) \
	$(foreach corner,SS FF,$(call timing_clocks,$(TIMING_OUT)/mru_top/clocks_func_$(corner),mru_top,func,$(corner),clocks,$(TIMING_TOP_DB),$(TIMING_SDC_DIR)/mru_top.func.sdc,$(TIMING_TOP_SPEF_$(corner)),$(TIMING_TOP_LIMITS)) || status=1;) \
	$(foreach corner,SS FF,$(call timing_clocks,$(TIMING_OUT)/mru_port/clocks_shift_$(corner),mru_port,shift,$(corner),slew,$(TIMING_PORT_DB),$(TIMING_SDC_DIR)/mru_port.shift.sdc,$(TIMING_PORT_SPEF_$(corner)),$(TIMING_PORT_LIMITS)) || status=1;) \
	$(foreach corner,SS FF,$(call timing_clocks,$(TIMING_OUT)/mru_top/clocks_shift_$(corner),mru_top,shift,$(corner),slew,$(TIMING_TOP_DB),$(TIMING_SDC_DIR)/mru_top.shift.sdc,$(TIMING_TOP_SPEF_$(corner)),$(TIMING_TOP_LIMITS)) || status=1;) \
	exit $$status

timing-cells:
	@$(call timing_cells,$(TIMING_OUT)/cells,$(TIMING_CELLS_PORT_DB),$(TIMING_CELLS_TOP_DB),$(TIMING_SLVT_PCT),$(TIMING_UTILIZATION_PCT))

timing-flat:
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF,$(call timing_flat,$(TIMING_OUT)/flat/flat_$(mode)_$(corner),$(mode),$(corner),$(TIMING_FLAT_PORT_SPEF_$(corner))) || status=1;)) \
	exit $$status

# each check fails once on a bad input: a database without a clock tree, limits that the design cannot meet,
# a clock-path slew limit of 5 ps and a missing parasitics file
TIMING_NEGATIVE := $(TIMING_OUT)/negative
timing-negative:
	@mkdir -p $(TIMING_NEGATIVE); \
	printf 'source %s\nset_max_transition -clock_path 5 [all_clocks]\n' $(TIMING_SDC_DIR)/mru_port.func.sdc \
	  > $(TIMING_NEGATIVE)/slew_limit.sdc; \
	status=0; \
	$(call timing_clocks,$(TIMING_NEGATIVE)/no_tree,mru_port,func,SS,clocks,$(TIMING_PORT_PLACED_DB),$(TIMING_SDC_DIR)/mru_port.func.sdc,,$(TIMING_PORT_LIMITS),--expect-fail '^FAIL [a-z_.]*clock_tree') || status=1; \
	$(call timing_clocks,$(TIMING_NEGATIVE)/tight_insertion,mru_port,func,SS,clocks,$(TIMING_PORT_DB),$(TIMING_SDC_DIR)/mru_port.func.sdc,$(TIMING_PORT_SPEF_SS),$(subst insertion {clk_core $(TIMING_PORT_INSERTION_PS),insertion {clk_core 20,$(TIMING_PORT_LIMITS)),--expect-fail '^FAIL [a-z_.]*insertion_clk_core_SS') || status=1; \
	$(call timing_clocks,$(TIMING_NEGATIVE)/tight_crossing,mru_port,func,FF,clocks,$(TIMING_PORT_DB),$(TIMING_SDC_DIR)/mru_port.func.sdc,$(TIMING_PORT_SPEF_FF),$(subst crossing $(TIMING_CROSSING_PS),crossing 1,$(TIMING_PORT_LIMITS)),--expect-fail '^FAIL [a-z_.]*crossing_arrival_') || status=1; \
	$(call timing_clocks,$(TIMING_NEGATIVE)/slew_limit,mru_port,func,SS,slew,$(TIMING_PORT_PLACED_DB),$(TIMING_NEGATIVE)/slew_limit.sdc,,$(TIMING_PORT_LIMITS),--expect-fail '^FAIL [a-z_.]*clock_path_slew_') || status=1; \
	$(call timing_cells,$(TIMING_NEGATIVE)/tight_slvt,$(TIMING_CELLS_PORT_DB),$(TIMING_CELLS_TOP_DB),0.1,$(TIMING_UTILIZATION_PCT),--expect-fail '^FAIL cells.slvt_share') || status=1; \
	$(call timing_cells,$(TIMING_NEGATIVE)/far_utilization,$(TIMING_CELLS_PORT_DB),$(TIMING_CELLS_TOP_DB),$(TIMING_SLVT_PCT),40,--expect-fail '^FAIL cells.utilization_from_target') || status=1; \
	$(call timing_flat,$(TIMING_NEGATIVE)/no_parasitics,func,SS,$(TIMING_NEGATIVE)/missing.spef,--expect-fail 'cannot read .*missing.spef') || status=1; \
	exit $$status
