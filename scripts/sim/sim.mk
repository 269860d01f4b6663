NETSIM_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
NETSIM_ROOT := $(abspath $(NETSIM_DIR)/../..)
NETSIM_BUILD ?= $(NETSIM_ROOT)/build/netsim
FLOW_HOME ?= /opt/orfs/flow
NETSIM_PLATFORM := $(FLOW_HOME)/platforms/asap7
NETSIM_THREADS := 4
NETSIM_SEED ?= 1

# netlists
# Both levels' netlists are written from their final databases; the top's synthesis netlist, which has no chains
# of its own, serves with NETSIM_TOP_NETLIST=$(NETSIM_ROOT)/build/mru_top/orfs/results/asap7/mru_top/base/1_2_yosys.v
# and NETSIM_TOP_CHAINS=16.
NETSIM_PORT_ODB ?= $(NETSIM_ROOT)/build/mru_port/8_final.odb
NETSIM_PORT_NETLIST ?= $(NETSIM_BUILD)/mru_port_$(basename $(notdir $(NETSIM_PORT_ODB))).v
NETSIM_TOP_ODB ?= $(NETSIM_ROOT)/build/mru_top/8_final.odb
NETSIM_TOP_NETLIST ?= $(NETSIM_BUILD)/mru_top_$(basename $(notdir $(NETSIM_TOP_ODB))).v
NETSIM_TOP_CHAINS ?= 22
NETSIM_PORT := $(abspath $(NETSIM_PORT_NETLIST))
NETSIM_TOP := $(abspath $(NETSIM_TOP_NETLIST))

# kit views
NETSIM_VTS := L R SL
NETSIM_LIBERTY := $(foreach vt,$(NETSIM_VTS),$(addprefix $(NETSIM_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
  SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz))
NETSIM_CELL_LEFS := $(foreach vt,$(NETSIM_VTS),$(NETSIM_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
NETSIM_LEFS := $(NETSIM_PLATFORM)/lef/asap7_tech_1x_201209.lef $(NETSIM_CELL_LEFS) \
  $(addprefix $(NETSIM_PLATFORM)/lef/,fakeram7_256x32.lef fakeregfile_128x64.lef fakeregfile_32x46.lef)

NETSIM_CELLS := $(NETSIM_BUILD)/cells.v
NETSIM_MACROS := $(NETSIM_BUILD)/models/fakeram7_256x32.v $(NETSIM_ROOT)/rtl/models/fakeregfile_128x64.sv \
  $(NETSIM_ROOT)/rtl/models/fakeregfile_32x46.sv
NETSIM_MODELS := $(NETSIM_CELLS) $(NETSIM_MACROS)

NETSIM_OPENROAD := nice openroad -no_init -no_splash -threads 1 -exit
NETSIM_VERILATOR := nice verilator --binary --timing --timescale 1ns/1ps -j $(NETSIM_THREADS) \
  --build-jobs $(NETSIM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"
NETSIM_RANDOM = +seed=$(NETSIM_SEED) +verilator+seed+$(NETSIM_SEED) +verilator+rand+reset+2

NETSIM_SHIFT := clk_core scan_clk scan_mode scan_en scan_in scan_out
NETSIM_DIVIDER := $(NETSIM_SHIFT) core_rst_n cfg_rst_n cell_rst_n div_rst_n cell_phase cfg_phase

.PHONY: netsim netsim-negative netsim-flush-port netsim-flush-top netsim-divider netsim-four-state \
  netsim-four-state-netlist \
  netsim-flush-cut netsim-flush-enable netsim-divider-pin-stage netsim-divider-phase-copy netsim-four-state-no-reset

netsim: netsim-flush-port netsim-divider netsim-four-state

netsim-negative: netsim-flush-cut netsim-flush-enable netsim-divider-pin-stage netsim-divider-phase-copy \
  netsim-four-state-no-reset

# run-time models
$(NETSIM_CELLS): $(NETSIM_DIR)/cell_models.tcl $(NETSIM_DIR)/clock_gate.v
	mkdir -p $(dir $@)
	NETSIM_LIBERTY="$(NETSIM_LIBERTY)" NETSIM_CELL_LEFS="$(NETSIM_CELL_LEFS)" \
	  NETSIM_CLOCK_GATE_MODEL=$(NETSIM_DIR)/clock_gate.v NETSIM_CELL_MODELS=$@ \
	  yosys -q -l $(NETSIM_BUILD)/cells.log -c $(NETSIM_DIR)/cell_models.tcl

# The kit's model ORs each write into the old word, and Icarus rejects its specify block, so the run-time copy
# writes the word and has no timing checks.
$(NETSIM_BUILD)/models/fakeram7_256x32.v: $(NETSIM_PLATFORM)/verilog/fakeram7_256x32.v
	mkdir -p $(dir $@)
	sed -e '/^ *specify/,/^ *endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	  $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	! grep -q specify $@.tmp
	mv $@.tmp $@

# netlists from the databases
$(NETSIM_BUILD)/mru_port_$(basename $(notdir $(NETSIM_PORT_ODB))).v: $(NETSIM_PORT_ODB)
	mkdir -p $(dir $@)
	echo 'read_db $< ; write_verilog $@' > $@.tcl
	$(NETSIM_OPENROAD) $@.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

$(NETSIM_BUILD)/mru_top_$(basename $(notdir $(NETSIM_TOP_ODB))).v: $(NETSIM_TOP_ODB)
	mkdir -p $(dir $@)
	echo 'read_db $< ; write_verilog $@' > $@.tcl
	$(NETSIM_OPENROAD) $@.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

# the top's slot-phase counters other than u_slot_phase: one beside the scheduler and one in each input
NETSIM_PHASE_COPIES ?= 9

# chains of design $(3) in netlists $(2), traced into $(1), with $(4) chains required, ports $(5) connected and
# $(6) divider probes
define netsim_trace
	mkdir -p $(1)
	@cd $(NETSIM_ROOT) && NETSIM_LEFS="$(NETSIM_LEFS)" NETSIM_NETLISTS="$(2)" NETSIM_DESIGN=$(3) NETSIM_OUTPUT=$(1) \
	  NETSIM_REQUIRED_CHAINS=$(4) NETSIM_CONNECT="$(5)" NETSIM_PROBES="$(6)" NETSIM_PHASE_COPIES=$(NETSIM_PHASE_COPIES) \
	  $(NETSIM_OPENROAD) $(NETSIM_DIR)/netlist_chains.tcl > $(1)/trace.log 2>&1 \
	  || { grep -v 'ODB-0227\|ORD-2011' $(1)/trace.log | tail -30; echo "$(7) FAIL: chains cannot be traced"; exit 1; }
	@grep 'FLW-110' $(1)/trace.log
endef

# the trace, then harness $(7) built in $(1) on netlists $(2) and run; the build is kept while its inputs keep
# their checksums
define netsim_check
	$(call netsim_trace,$(1),$(2),$(3),$(4),$(5),$(6),$(8))
	@md5sum $(NETSIM_MODELS) $(2) $(NETSIM_DIR)/$(7).sv $(1)/*.svh > $(1)/inputs.md5
	@if ! cmp -s $(1)/inputs.md5 $(1)/built.md5 || ! test -x $(1)/obj/$(7); then \
	  echo "building $(7) in $(1)"; \
	  rm -rf $(1)/obj $(1)/built.md5; \
	  cd $(1) && $(NETSIM_VERILATOR) -I$(1) --top-module $(7) -Mdir obj -o $(7) $(NETSIM_MODELS) $(2) \
	    $(NETSIM_DIR)/$(7).sv > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }; \
	  cp $(1)/inputs.md5 $(1)/built.md5; \
	fi
	@cd $(1) && timeout 600 ./obj/$(7) $(NETSIM_RANDOM) > $(1)/run.log 2>&1; status=$$?; \
	  grep -v '^- \|^\[\|^%' $(1)/run.log | tail -40; \
	  test $$status -eq 0 && grep -q '^$(8) PASS' $(1)/run.log
endef

# a negative test: check $(1) run with the overrides $(2) must fail, printing a line that matches $(3)
define netsim_expect_failure
	mkdir -p $(NETSIM_BUILD)/negative
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) > $(NETSIM_BUILD)/negative/$@.log 2>&1; \
	  then cat $(NETSIM_BUILD)/negative/$@.log; echo "$(1) passed on a bad input"; exit 1; fi
	grep 'FAIL\|^chain\|^error\|^after\|FLW-1101\|unknown in' $(NETSIM_BUILD)/negative/$@.log | head -30
	grep -q '$(3)' $(NETSIM_BUILD)/negative/$@.log
	@echo "$@: $(1) failed on the bad input, as it must"
endef

NETSIM_FLUSH_PORT_DIR ?= $(NETSIM_BUILD)/flush_port
NETSIM_FLUSH_TOP_DIR ?= $(NETSIM_BUILD)/flush_top
NETSIM_DIVIDER_DIR ?= $(NETSIM_BUILD)/divider
NETSIM_FLUSH_PORT_RUN := $(abspath $(NETSIM_FLUSH_PORT_DIR))
NETSIM_FLUSH_TOP_RUN := $(abspath $(NETSIM_FLUSH_TOP_DIR))
NETSIM_DIVIDER_RUN := $(abspath $(NETSIM_DIVIDER_DIR))
NETSIM_BOTH := $(NETSIM_PORT) $(NETSIM_TOP)

# scan flush
netsim-flush-port: $(NETSIM_MODELS) $(NETSIM_PORT)
	$(call netsim_check,$(NETSIM_FLUSH_PORT_RUN),$(NETSIM_PORT),mru_port,4,$(NETSIM_SHIFT),,scan_flush_tb,SCAN FLUSH)

netsim-flush-top: $(NETSIM_MODELS) $(NETSIM_BOTH)
	$(call netsim_check,$(NETSIM_FLUSH_TOP_RUN),$(NETSIM_BOTH),mru_top,22,$(NETSIM_SHIFT),,scan_flush_tb,SCAN FLUSH)

# divider phase
netsim-divider: $(NETSIM_MODELS) $(NETSIM_BOTH)
	$(call netsim_check,$(NETSIM_DIVIDER_RUN),$(NETSIM_BOTH),mru_top,$(NETSIM_TOP_CHAINS),$(NETSIM_DIVIDER),4,divider_phase_tb,DIVIDER PHASE)

# four-state run of the top's RTL
# Icarus cannot compile the scheduler's variable indices into two-dimensional packed arrays, so that module is
# read by yosys and simulated as its elaborated netlist, where if and case become multiplexers.
# the design file's sources, named from NETSIM_RTL_ROOT: a copy of the sources under build/ drops its prefix
NETSIM_DESIGN ?= design.json
# the ID register's value that the four-state runs expect
NETSIM_ID ?= 4D525501
NETSIM_DESIGN_PREFIX ?=
NETSIM_RTL := $(shell cd $(NETSIM_ROOT) && python3 -c 'import json, sys; prefix = sys.argv[2]; \
  print(" ".join(name[len(prefix):] if prefix and name.startswith(prefix) else name \
  for name in json.load(open(sys.argv[1]))["files"]))' $(NETSIM_DESIGN) "$(NETSIM_DESIGN_PREFIX)")
NETSIM_ELABORATED := rtl/top/mru_sched_grant.sv rtl/top/mru_sched_accept.sv rtl/top/mru_scheduler.sv
NETSIM_FOUR_STATE_DIR ?= $(NETSIM_BUILD)/four_state
NETSIM_FOUR_STATE := $(abspath $(NETSIM_FOUR_STATE_DIR))
NETSIM_RTL_ROOT ?= $(NETSIM_ROOT)

netsim-four-state: $(NETSIM_MODELS)
	mkdir -p $(NETSIM_FOUR_STATE)
	test -n "$(NETSIM_RTL)"
	cd $(NETSIM_RTL_ROOT) && yosys -q -l $(NETSIM_FOUR_STATE)/elaborate.log -p "read_slang rtl/mru_pkg.sv \
	  $(NETSIM_ELABORATED) --top mru_scheduler; proc; opt_expr -mux_undef; opt_clean; \
	  write_verilog -noattr $(NETSIM_FOUR_STATE)/mru_scheduler.v"
	cd $(NETSIM_RTL_ROOT) && iverilog -g2012 -s four_state_tb -o $(NETSIM_FOUR_STATE)/four_state.vvp \
	  $(filter-out $(NETSIM_ELABORATED),$(NETSIM_RTL)) $(NETSIM_FOUR_STATE)/mru_scheduler.v $(NETSIM_MODELS) \
	  $(NETSIM_DIR)/four_state_tb.sv > $(NETSIM_FOUR_STATE)/build.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(NETSIM_FOUR_STATE)/build.log | tail -30; exit 1; }
	cd $(NETSIM_FOUR_STATE) && timeout 600 vvp -n four_state.vvp +id=$(NETSIM_ID) > run.log 2>&1; status=$$?; \
	  tail -40 run.log; test $$status -eq 0 && grep -q '^FOUR STATE PASS' run.log

# The same run on the netlists. Idle inputs carry a known pattern here, because the gates resolve no
# reconvergent unknown: (v1 | d) & (v0 | !d) is unknown for an unknown d although both valid bits are low.
NETSIM_FOUR_STATE_NETLIST_DIR ?= $(NETSIM_BUILD)/four_state_netlist
NETSIM_FOUR_STATE_NETLIST := $(abspath $(NETSIM_FOUR_STATE_NETLIST_DIR))

netsim-four-state-netlist: $(NETSIM_MODELS) $(NETSIM_BOTH)
	mkdir -p $(NETSIM_FOUR_STATE_NETLIST)
	iverilog -g2012 -s four_state_tb -o $(NETSIM_FOUR_STATE_NETLIST)/four_state.vvp $(NETSIM_MODELS) $(NETSIM_BOTH) \
	  $(NETSIM_DIR)/four_state_tb.sv > $(NETSIM_FOUR_STATE_NETLIST)/build.log 2>&1 \
	  || { tail -30 $(NETSIM_FOUR_STATE_NETLIST)/build.log; exit 1; }
	cd $(NETSIM_FOUR_STATE_NETLIST) && timeout 1200 vvp -n four_state.vvp +idle_data_known +id=$(NETSIM_ID) > run.log 2>&1; \
	  status=$$?; \
	  tail -40 run.log; test $$status -eq 0 && grep -q '^FOUR STATE PASS' run.log

# negative tests
# cut: the middle flop of chain 2 takes a constant on its scan input; enable: that flop's scan enable is tied
# low; pin stage: the divider-reset pin stage becomes the only flop of chain 16; no reset: s_axi_bvalid loses
# its reset in a copy of the RTL
NETSIM_BAD := $(NETSIM_BUILD)/bad

define netsim_bad_port
	$(call netsim_trace,$(NETSIM_BAD)/$(1)_trace,$(NETSIM_PORT),mru_port,4,$(NETSIM_SHIFT),,SCAN FLUSH)
	cd $(NETSIM_ROOT) && NETSIM_DEFECT=$(1) NETSIM_DESIGN=mru_port NETSIM_BAD_NETLIST=$(NETSIM_BAD)/mru_port_$(1).v \
	  NETSIM_MODELS="$(NETSIM_MODELS)" NETSIM_BLACK_BOXES= NETSIM_NETLIST=$(NETSIM_PORT) \
	  NETSIM_CHAIN_REPORT=$(NETSIM_BAD)/$(1)_trace/chains.rpt NETSIM_CHAIN=2 \
	  yosys -q -l $(NETSIM_BAD)/mru_port_$(1).log -c $(NETSIM_DIR)/bad_netlist.tcl
	grep 'netsim:' $(NETSIM_BAD)/mru_port_$(1).log
endef

NETSIM_CUT := NETSIM_PORT_NETLIST=$(NETSIM_BAD)/mru_port_cut.v NETSIM_FLUSH_PORT_DIR=$(NETSIM_BAD)/flush_cut
NETSIM_ENABLE := NETSIM_PORT_NETLIST=$(NETSIM_BAD)/mru_port_enable.v NETSIM_FLUSH_PORT_DIR=$(NETSIM_BAD)/flush_enable
NETSIM_PIN_STAGE := NETSIM_TOP_NETLIST=$(NETSIM_BAD)/mru_top_pin_stage.v NETSIM_TOP_CHAINS=17 \
  NETSIM_DIVIDER_DIR=$(NETSIM_BAD)/divider_pin_stage
NETSIM_NO_RESET := NETSIM_RTL_ROOT=$(NETSIM_BAD)/rtl_no_reset NETSIM_FOUR_STATE_DIR=$(NETSIM_BAD)/four_state_no_reset

netsim-flush-cut: $(NETSIM_MODELS) $(NETSIM_PORT)
	$(call netsim_bad_port,cut)
	$(call netsim_expect_failure,netsim-flush-port,$(NETSIM_CUT),^SCAN FLUSH FAIL: chains cannot be traced)

netsim-flush-enable: $(NETSIM_MODELS) $(NETSIM_PORT)
	$(call netsim_bad_port,enable)
	$(call netsim_expect_failure,netsim-flush-port,$(NETSIM_ENABLE),^SCAN FLUSH FAIL: 1 of 4 chains)

# the defect goes into the top's synthesis netlist, whose sixteen chains are the partitions', as chain 16
NETSIM_SYNTH_TOP := $(NETSIM_ROOT)/build/mru_top/orfs/results/asap7/mru_top/base/1_2_yosys.v

netsim-divider-pin-stage: $(NETSIM_MODELS) $(NETSIM_PORT) $(NETSIM_SYNTH_TOP)
	mkdir -p $(NETSIM_BAD)
	cd $(NETSIM_ROOT) && NETSIM_DEFECT=pin_stage NETSIM_DESIGN=mru_top NETSIM_BAD_NETLIST=$(NETSIM_BAD)/mru_top_pin_stage.v \
	  NETSIM_MODELS="$(NETSIM_MODELS)" NETSIM_BLACK_BOXES=$(NETSIM_PORT) NETSIM_NETLIST=$(NETSIM_SYNTH_TOP) \
	  NETSIM_CHAIN=16 yosys -q -l $(NETSIM_BAD)/mru_top_pin_stage.log -c $(NETSIM_DIR)/bad_netlist.tcl
	grep 'netsim:' $(NETSIM_BAD)/mru_top_pin_stage.log
	$(call netsim_expect_failure,netsim-divider,$(NETSIM_PIN_STAGE),^DIVIDER PHASE FAIL: [0-9]* errors)

# phase copy: bit 0 of input 3's slot-phase counter takes a constant, in the top's synthesis netlist
NETSIM_PHASE_COPY := NETSIM_TOP_NETLIST=$(NETSIM_BAD)/mru_top_phase_copy.v NETSIM_TOP_CHAINS=16 \
  NETSIM_DIVIDER_DIR=$(NETSIM_BAD)/divider_phase_copy

netsim-divider-phase-copy: $(NETSIM_MODELS) $(NETSIM_PORT) $(NETSIM_SYNTH_TOP)
	mkdir -p $(NETSIM_BAD)
	cd $(NETSIM_ROOT) && NETSIM_DEFECT=phase_copy NETSIM_DESIGN=mru_top NETSIM_BAD_NETLIST=$(NETSIM_BAD)/mru_top_phase_copy.v \
	  NETSIM_MODELS="$(NETSIM_MODELS)" NETSIM_BLACK_BOXES=$(NETSIM_PORT) NETSIM_NETLIST=$(NETSIM_SYNTH_TOP) \
	  yosys -q -l $(NETSIM_BAD)/mru_top_phase_copy.log -c $(NETSIM_DIR)/bad_netlist.tcl
	grep 'netsim:' $(NETSIM_BAD)/mru_top_phase_copy.log
	$(call netsim_expect_failure,netsim-divider,$(NETSIM_PHASE_COPY),^error at .*slot-phase counter [0-9]* holds)

netsim-four-state-no-reset: $(NETSIM_MODELS)
	rm -rf $(NETSIM_BAD)/rtl_no_reset
	mkdir -p $(NETSIM_BAD)/rtl_no_reset
	cp -r $(NETSIM_RTL_ROOT)/rtl $(NETSIM_BAD)/rtl_no_reset/
	sed -i "0,/^      s_axi_bvalid <= 1'b0;$$/{//d}" $(NETSIM_BAD)/rtl_no_reset/rtl/top/mru_axi_slave.sv
	test "$$(diff $(NETSIM_RTL_ROOT)/rtl/top/mru_axi_slave.sv $(NETSIM_BAD)/rtl_no_reset/rtl/top/mru_axi_slave.sv \
	  | grep -c '^<')" -eq 1
	$(call netsim_expect_failure,netsim-four-state,$(NETSIM_NO_RESET),^FOUR STATE FAIL: [1-9][0-9]* outputs unknown)
