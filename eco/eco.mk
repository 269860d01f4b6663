ECO_BUILD := $(MRU_ROOT)/build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard $(MRU_ROOT)/eco/*.patch)

# the released sources copied under build/, with the change applied; the copy is made beside the last one and
# takes its place only when it differs, so that a sign-off reading the sources can run beside another target
.PHONY: eco-sources
eco-sources:
	@mkdir -p $(ECO_BUILD); new=$$(mktemp -d $(ECO_BUILD)/src.XXXXXX) || exit 1; \
	  cp -r $(MRU_ROOT)/rtl $(MRU_ROOT)/tb $(MRU_ROOT)/model $(MRU_ROOT)/tests $$new/ || exit 1; \
	  for patch in $(ECO_PATCHES); do patch --quiet --forward -p1 -d $$new -i $$patch || { rm -rf $$new; exit 1; }; done; \
	  if diff -r -q $(ECO_SOURCES) $$new > /dev/null 2>&1; then rm -rf $$new; echo "eco-sources: $(ECO_SOURCES) is up to date"; \
	  else rm -rf $(ECO_SOURCES) && mv $$new $(ECO_SOURCES) && echo "eco-sources: $(ECO_SOURCES) written"; fi

# the model tests of the change, on the patched model
# the patch finder on a hand-written pair of small netlists: a rare difference copied, a restructured end
# proved equal and left out, a plain difference found by simulation
.PHONY: eco-patch-test
eco-patch-test:
	FLOW_HOME=$(FLOW_HOME) python3 -m pytest -q -p no:cacheprovider tests/eco_patch
	$(CI_RECORD)

.PHONY: eco-model-test
eco-model-test: eco-sources
	cd $(ECO_SOURCES) && python3 -m pytest -q -p no:cacheprovider tests/model
	$(CI_RECORD)

# the top's ECO: synthesis of the changed RTL, then stages on release 1.1's final database
TOP_ECO_BUILD := $(MRU_ROOT)/build/mru_top_eco
TOP_ECO_ORFS := $(TOP_ECO_BUILD)/orfs
TOP_ECO_SYNTH_RESULTS := $(TOP_ECO_ORFS)/results/asap7/mru_top/base
TOP_ECO_ORFS_MAKE = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MRU_ROOT)/eco/mru_top_synth.mk WORK_HOME=$(TOP_ECO_ORFS) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_CORES) SDC_FILE=$(TOP_SDC) "DONT_USE_CELLS=$(MRU_DONT_USE_CELLS) $(MRU_SETUP_REPAIR_CELLS)"

.PHONY: mru_top-change-synth
mru_top-change-synth: eco-sources
	$(RUN_STAGE) $(TOP_ECO_BUILD)/stamps/1_synth $(TOP_ECO_SYNTH_RESULTS)/1_2_yosys.v $(TOP_ECO_BUILD)/logs/1_synth.log \
	  $(TOP_RTL) $(MRU_ROOT)/eco/rtl.patch $(MRU_ROOT)/eco/mru_top_synth.mk $(MRU_ROOT)/flow/synth/common.mk \
	  $(MRU_ROOT)/flow/synth/libraries.mk $(MRU_ROOT)/flow/synth/mru_top.mk $(TOP_SDC_FILES) -- \
	  sh -c '$(TOP_ECO_ORFS_MAKE) clean_synth && $(TOP_ECO_ORFS_MAKE) $(TOP_ECO_SYNTH_RESULTS)/1_2_yosys.v'

# stages of both levels' ECO: each reads release 1.1's final database and writes into a build folder of its own
ECO_FLOW := $(MRU_ROOT)/flow/eco
# the ECO stages' own thread counts, kept apart from the released stages' commands (ECO_THREADS on the command
# line sets both); the partition's stages run beside the top's release 1.1 stages, and the top's change stages
# have the machine to themselves
TOP_ECO_THREADS ?= 14
PORT_ECO_THREADS ?= 6
ECO_OPENROAD = nice openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_TCL := $(ECO_FLOW)/patch.tcl $(ECO_FLOW)/spares.tcl $(MRU_ROOT)/flow/common/eco.tcl
ECO_LIBERTY = $(foreach vt,$(MRU_USE_VT),$(foreach group,AO INVBUF OA SIMPLE, \
  --liberty $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
ECO_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_32x46 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
  $(PORT_LEF)

TOP_CHANGE_STAGES := mru_top-change-patch mru_top-change-hold-func mru_top-change-hold-shift mru_top-change-repair mru_top-change-slew \
  mru_top-change-final mru_top-change-gds
$(TOP_CHANGE_STAGES): private export BUILD_DIR = $(TOP_ECO_BUILD)
$(TOP_CHANGE_STAGES): private export SDC_FILE = $(TOP_SDC)
$(TOP_CHANGE_STAGES): private export PORT_LIB := $(PORT_LIB)
$(TOP_CHANGE_STAGES): private export ASAP7_USE_VT = $(MRU_USE_VT)
$(TOP_CHANGE_STAGES): private export DONT_USE_CELLS = $(MRU_FLOW_DONT_USE_CELLS) $(MRU_SETUP_REPAIR_CELLS)
$(TOP_CHANGE_STAGES): private export SETUP_REPAIR_CELLS = $(MRU_SETUP_REPAIR_CELLS)
$(TOP_CHANGE_STAGES): private export STAGE_SETTINGS = SDC_FILE ASAP7_USE_VT DONT_USE_CELLS SETUP_REPAIR_CELLS PORT_LIB
$(TOP_CHANGE_STAGES): private export FLOW_HOME := $(FLOW_HOME)
$(TOP_CHANGE_STAGES): private export LEVEL_FLOW := $(TOP_FLOW)
$(TOP_CHANGE_STAGES): private ECO_THREADS = $(TOP_ECO_THREADS)

.PHONY: $(TOP_CHANGE_STAGES)

# the patch from the two synthesized netlists, then the spares
mru_top-change-patch: mru_top-change-synth mru_top-final
	$(RUN_STAGE) $(TOP_ECO_BUILD)/stamps/9_1_patch $(TOP_ECO_BUILD)/9_1_patch.odb $(TOP_ECO_BUILD)/logs/9_1_patch.log \
	  $(TOP_BUILD)/stamps/8_final $(TOP_BUILD)/stamps/1_synth $(TOP_ECO_BUILD)/stamps/1_synth $(MRU_ROOT)/eco/cone_patch.py \
	  $(ECO_TCL) $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  sh -c 'mkdir -p $(TOP_ECO_BUILD)/reports && python3 $(MRU_ROOT)/eco/cone_patch.py \
	    $(TOP_SYNTH_RESULTS)/1_2_yosys.v $(TOP_ECO_SYNTH_RESULTS)/1_2_yosys.v $(ECO_LEFS) $(ECO_LIBERTY) \
	    --keep "u_axi.gen_revision*" --report $(TOP_ECO_BUILD)/reports/9_1_patch.cones.txt \
	    --tcl $(TOP_ECO_BUILD)/9_1_patch.cones.tcl \
	  && env ECO_BASE=$(TOP_BUILD)/8_final.odb ECO_OUTPUT=9_1_patch ECO_SDC=$(MRU_ROOT)/constraints/mru_top.func.sdc \
	    ECO_PATCH=$(TOP_ECO_BUILD)/9_1_patch.cones.tcl ECO_SPARE_LIST=$(TOP_ECO_BUILD)/spares.txt \
	    $(ECO_OPENROAD) $(ECO_FLOW)/patch.tcl'

# One repair round on the extracted routed wires, as released rounds run (flow/mru_top/eco_round.sh): hold at FF
# in func and in shift, then electrical and setup repair at SS limited to the patch's nets, and the patch routing.
TOP_ECO_ROUND = $(RUN_STAGE) $(TOP_ECO_BUILD)/stamps/$(2) $(TOP_ECO_BUILD)/$(2).odb $(TOP_ECO_BUILD)/logs/$(2).log \
	  $(TOP_ECO_BUILD)/stamps/$(1) $(TOP_FLOW)/eco_round.sh $(TOP_FLOW)/eco.tcl $(ECO_TCL) $(ECO_FLOW)/round.tcl \
	  $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  env ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_MODE=$(3) ECO_SDC=$(MRU_ROOT)/constraints/mru_top.$(3).sdc \
	  ECO_CORNER=$(4) ECO_ACTIONS="$(5)" ECO_ACCESS_NETS=$(TOP_ECO_BUILD)/$(2).access_nets \
	  $(TOP_FLOW)/eco_round.sh $(ECO_OPENROAD) $(ECO_FLOW)/round.tcl

mru_top-change-hold-func: mru_top-change-patch
	$(call TOP_ECO_ROUND,9_1_patch,9_2_hold_func,func,FF,hold)

mru_top-change-hold-shift: mru_top-change-hold-func
	$(call TOP_ECO_ROUND,9_2_hold_func,9_3_hold_shift,shift,FF,hold)

mru_top-change-repair: mru_top-change-hold-shift
	$(call TOP_ECO_ROUND,9_3_hold_shift,9_4_repair,func,SS,design setup patch)

# A last electrical round on the routed patch, timed from the parasitics extracted from its wires: the repair
# round times the patch's nets from placement estimates, and release 1.3's routed patch left three pins over
# the slew limit at sign-off (eco_225/B 0.380 ns and eco_112/B 0.348 ns at SS, both on a base OA211x2 driving
# one patch gate 137 um away; run full-1.3b). The nets still over the limit get a buffer beside their driver.
mru_top-change-slew: mru_top-change-repair
	$(RUN_STAGE) $(TOP_ECO_BUILD)/stamps/9_5_slew $(TOP_ECO_BUILD)/9_5_slew.odb $(TOP_ECO_BUILD)/logs/9_5_slew.log \
	  $(TOP_ECO_BUILD)/stamps/9_4_repair $(TOP_FLOW)/eco_round.sh $(TOP_FLOW)/eco.tcl $(ECO_TCL) $(ECO_FLOW)/round.tcl \
	  $(ECO_FLOW)/slew.tcl $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  env ECO_INPUT=9_4_repair ECO_OUTPUT=9_5_slew ECO_MODE=func ECO_SDC=$(MRU_ROOT)/constraints/mru_top.func.sdc \
	  ECO_CORNER=SS ECO_ACTIONS="design patch" ECO_ACCESS_NETS=$(TOP_ECO_BUILD)/9_5_slew.access_nets \
	  $(TOP_FLOW)/eco_round.sh $(ECO_OPENROAD) $(ECO_FLOW)/slew.tcl

mru_top-change-final: mru_top-change-slew
	$(RUN_STAGE) $(TOP_ECO_BUILD)/stamps/8_final $(TOP_ECO_BUILD)/8_final.odb $(TOP_ECO_BUILD)/logs/8_final.log \
	  $(TOP_ECO_BUILD)/stamps/9_5_slew $(MRU_ROOT)/flow/common/final.tcl $(TOP_LEVEL_TCL) $(TOP_SDC_FILES) -- \
	  env FINAL_INPUT=9_5_slew $(ECO_OPENROAD) $(MRU_ROOT)/flow/common/final.tcl

TOP_ECO_GDS_MAKE = $(TOP_ECO_ORFS_MAKE) DESIGN_CONFIG=$(TOP_FLOW)/gds_config.mk GDS_ALLOW_EMPTY='fake.*' \
  ADDITIONAL_GDS=$(PORT_ECO_BUILD)/final.gds MRU_GDS_LEFS=$(PORT_ECO_BUILD)/mru_port.lef
mru_top-change-gds: mru_top-change-final mru_port-change-views
	$(RUN_STAGE) $(TOP_ECO_BUILD)/stamps/8_gds $(TOP_ECO_BUILD)/final.gds $(TOP_ECO_BUILD)/logs/8_gds.log \
	  $(TOP_ECO_BUILD)/stamps/8_final $(PORT_ECO_BUILD)/stamps/8_gds $(TOP_FLOW)/gds_config.mk \
	  $(MRU_ROOT)/flow/common/gds_image.py -- \
	  sh -c 'cp $(TOP_ECO_BUILD)/final.def $(TOP_ECO_SYNTH_RESULTS)/6_final.def \
	    && rm -f $(TOP_ECO_ORFS)/objects/asap7/mru_top/base/klayout.lyt && $(TOP_ECO_GDS_MAKE) do-gds \
	    && ! grep -q "Macro not found in LEF" $(TOP_ECO_ORFS)/logs/asap7/mru_top/base/6_1_merge.log \
	    && cp $(TOP_ECO_SYNTH_RESULTS)/6_final.gds $(TOP_ECO_BUILD)/final.gds \
	    && $(PYTHON_EXE) $(MRU_ROOT)/flow/common/gds_image.py $(TOP_ECO_BUILD)/final.gds $(TOP_ECO_BUILD)/final.png 700 M7'

# the partition keeps its function and gets its spares
PORT_ECO_BUILD := $(MRU_ROOT)/build/mru_port_eco
PORT_ECO_ORFS := $(PORT_ECO_BUILD)/orfs
PORT_CHANGE_STAGES := mru_port-change-spares mru_port-change-route mru_port-change-final mru_port-change-gds mru_port-change-views \
  $(PORT_ECO_BUILD)/mru_port_SS.lib $(PORT_ECO_BUILD)/mru_port_TT.lib $(PORT_ECO_BUILD)/mru_port_FF.lib
$(PORT_CHANGE_STAGES): private export BUILD_DIR = $(PORT_ECO_BUILD)
$(PORT_CHANGE_STAGES): private export LEVEL_FLOW := $(PORT_FLOW)
$(PORT_CHANGE_STAGES): private ECO_THREADS = $(PORT_ECO_THREADS)

.PHONY: mru_port-change-spares mru_port-change-route mru_port-change-final mru_port-change-gds mru_port-change-views

mru_port-change-spares: mru_port-final
	$(RUN_STAGE) $(PORT_ECO_BUILD)/stamps/9_1_spares $(PORT_ECO_BUILD)/9_1_spares.odb $(PORT_ECO_BUILD)/logs/9_1_spares.log \
	  $(PORT_BUILD)/stamps/8_final $(ECO_TCL) $(LEVEL_TCL) $(PORT_SDC_FILES) -- \
	  env ECO_BASE=$(PORT_BUILD)/8_final.odb ECO_OUTPUT=9_1_spares ECO_SDC=$(MRU_ROOT)/constraints/mru_port.func.sdc \
	  ECO_SPARE_LIST=$(PORT_ECO_BUILD)/spares.txt $(ECO_OPENROAD) $(ECO_FLOW)/patch.tcl

# the spares' nets routed as a patch, with the retry after pins without access point
mru_port-change-route: mru_port-change-spares
	$(RUN_STAGE) $(PORT_ECO_BUILD)/stamps/9_2_route $(PORT_ECO_BUILD)/9_2_route.odb $(PORT_ECO_BUILD)/logs/9_2_route.log \
	  $(PORT_ECO_BUILD)/stamps/9_1_spares $(TOP_FLOW)/eco_round.sh $(TOP_FLOW)/eco.tcl $(COMMON)/eco.tcl $(LEVEL_TCL) \
	  $(PORT_SDC_FILES) -- \
	  env ECO_INPUT=9_1_spares ECO_OUTPUT=9_2_route ECO_MODE=func ECO_SDC=$(MRU_ROOT)/constraints/mru_port.func.sdc \
	  ECO_CORNER=SS ECO_ACTIONS=patch ECO_ACCESS_NETS=$(PORT_ECO_BUILD)/9_2_route.access_nets \
	  $(TOP_FLOW)/eco_round.sh $(ECO_OPENROAD) $(TOP_FLOW)/eco.tcl

mru_port-change-final: mru_port-change-route
	$(RUN_STAGE) $(PORT_ECO_BUILD)/stamps/8_final $(PORT_ECO_BUILD)/8_final.odb $(PORT_ECO_BUILD)/logs/8_final.log \
	  $(PORT_ECO_BUILD)/stamps/9_2_route $(COMMON)/final.tcl $(LEVEL_TCL) $(COMMON)/layout_image.py $(PORT_SDC_FILES) -- \
	  env FINAL_INPUT=9_2_route $(ECO_OPENROAD) $(COMMON)/final.tcl

PORT_ECO_GDS_MAKE = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MRU_ROOT)/flow/synth/mru_port.mk WORK_HOME=$(PORT_ECO_ORFS) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(PORT_SDC) GDS_ALLOW_EMPTY='fake.*'
mru_port-change-gds: mru_port-change-final
	$(RUN_STAGE) $(PORT_ECO_BUILD)/stamps/8_gds $(PORT_ECO_BUILD)/final.gds $(PORT_ECO_BUILD)/logs/8_gds.log \
	  $(PORT_ECO_BUILD)/stamps/8_final $(COMMON)/gds_image.py -- \
	  sh -c 'mkdir -p $(PORT_ECO_ORFS)/results/asap7/mru_port/base $(PORT_ECO_ORFS)/logs/asap7/mru_port/base \
	    && cp $(PORT_ECO_BUILD)/final.def $(PORT_ECO_ORFS)/results/asap7/mru_port/base/6_final.def \
	    && $(PORT_ECO_GDS_MAKE) do-gds \
	    && ! grep -q "Macro not found in LEF" $(PORT_ECO_ORFS)/logs/asap7/mru_port/base/6_1_merge.log \
	    && cp $(PORT_ECO_ORFS)/results/asap7/mru_port/base/6_final.gds $(PORT_ECO_BUILD)/final.gds \
	    && $(PYTHON_EXE) $(MRU_ROOT)/flow/common/gds_image.py $(PORT_ECO_BUILD)/final.gds $(PORT_ECO_BUILD)/final.png 700 M6'

mru_port-change-views: $(PORT_ECO_BUILD)/mru_port_SS.lib $(PORT_ECO_BUILD)/mru_port_TT.lib $(PORT_ECO_BUILD)/mru_port_FF.lib

$(PORT_ECO_BUILD)/mru_port_SS.lib $(PORT_ECO_BUILD)/mru_port_TT.lib $(PORT_ECO_BUILD)/mru_port_FF.lib: \
  $(PORT_ECO_BUILD)/mru_port_%.lib: mru_port-change-gds
	VIEW_CORNER=$* VIEW_SDC=$(PORT_VIEW_SDC) $(RUN_STAGE) $(PORT_ECO_BUILD)/stamps/9_views_$* $@ \
	  $(PORT_ECO_BUILD)/logs/9_views_$*.log \
	  $(PORT_ECO_BUILD)/stamps/8_final $(PORT_FLOW)/views.tcl $(STAGE_TCL) $(PORT_VIEW_SDC) \
	  $(MRU_ROOT)/constraints/mru_port.environment.sdc -- \
	  $(ECO_OPENROAD) $(PORT_FLOW)/views.tcl

# function checks of the change: the patched bench, coverage and mutants on the patched RTL
.PHONY: eco-bench eco-coverage eco-mutants
eco-bench: eco-sources
	$(SIGNOFF) signoff/mru_top_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/mru_top_eco.bench
	$(CI_RECORD)

eco-coverage: eco-bench
	$(SIGNOFF) signoff/mru_top_eco.toml --only coverage --out $(SIGNOFF_OUT)/mru_top_eco.coverage
	$(CI_RECORD)

eco-mutants: eco-coverage
	$(SIGNOFF) signoff/mru_top_eco.toml --only mutants --out $(SIGNOFF_OUT)/mru_top_eco.mutants
	$(CI_RECORD)

# sign-off of both levels under the ECO configurations, and the project's checks on the ECO databases; the
# partition's stages and sign-off run beside the top's stages, and the top's GDS takes the partition's
.PHONY: signoff-change signoff-change-port signoff-change-top project-checks-change
signoff-change-port: mru_port-change-views
	$(SIGNOFF_FULL) signoff/mru_port_eco.toml --out $(SIGNOFF_OUT)/mru_port_eco > build/signoff_mru_port_eco.log 2>&1; \
	  status=$$?; tail -n 3 build/signoff_mru_port_eco.log; exit $$status

signoff-change-top: mru_top-change-gds
	$(SIGNOFF_FULL) signoff/mru_top_eco.toml --out $(SIGNOFF_OUT)/mru_top_eco > build/signoff_mru_top_eco.log 2>&1; \
	  status=$$?; tail -n 3 build/signoff_mru_top_eco.log; exit $$status

CHANGE_CHECKS = CHECKS_DIR=build/checks_eco TIMING_OUT=$(MRU_ROOT)/build/timing_eco \
  TIMING_PORT_BUILD=$(PORT_ECO_BUILD) TIMING_TOP_BUILD=$(TOP_ECO_BUILD) NETSIM_BUILD=$(MRU_ROOT)/build/netsim_eco \
  TIMING_PORT_PLACED_DB=$(PORT_BUILD)/5_3_place.odb \
  NETSIM_PORT_ODB=$(PORT_ECO_BUILD)/8_final.odb NETSIM_TOP_ODB=$(TOP_ECO_BUILD)/8_final.odb \
  NETSIM_DESIGN=eco/design.json NETSIM_DESIGN_PREFIX=build/eco/src/ NETSIM_RTL_ROOT=$(ECO_SOURCES) NETSIM_ID=4D525503
project-checks-change: eco-sources
	$(MAKE) project-checks $(CHANGE_CHECKS)

signoff-change:
	$(MAKE) signoff-change-port & job=$$!; $(MAKE) mru_top-change-final; final=$$?; wait $$job; port=$$?; \
	  if [ $$final -eq 0 ]; then $(MAKE) signoff-change-top; top=$$?; else top=$$final; fi; \
	  $(MAKE) project-checks-change; checks=$$?; \
	  echo "signoff: mru_port-eco exit $$port, mru_top-eco exit $$top, project checks on the ECO exit $$checks"; \
	  test $$port -eq 0 -a $$top -eq 0 -a $$checks -eq 0

# the cells that the top's patch stage removed, written into the [frozen] except list of the top's ECO
# configuration, to be committed before its sign-off
.PHONY: eco-frozen-list
eco-frozen-list: mru_top-change-patch
	python3 $(MRU_ROOT)/eco/frozen_except.py $(TOP_ECO_BUILD)/reports/9_1_patch.patch.txt \
	  $(MRU_ROOT)/signoff/mru_top_eco.toml

# the spare cells' lists that the next change reads, copied from the spare stages into eco/ to be committed
.PHONY: eco-spare-lists
eco-spare-lists: mru_top-change-patch mru_port-change-spares
	{ echo "# spare cells of mru_top (name, master, x and y of the origin in um, cluster), written by"; \
	  echo "# flow/eco/spares.tcl in the stage mru_top-change-patch and copied by make eco-spare-lists"; \
	  cat $(TOP_ECO_BUILD)/spares.txt; } > $(MRU_ROOT)/eco/spares_mru_top.txt
	{ echo "# spare cells of mru_port (name, master, x and y of the origin in um, cluster), written by"; \
	  echo "# flow/eco/spares.tcl in the stage mru_port-change-spares and copied by make eco-spare-lists"; \
	  cat $(PORT_ECO_BUILD)/spares.txt; } > $(MRU_ROOT)/eco/spares_mru_port.txt
