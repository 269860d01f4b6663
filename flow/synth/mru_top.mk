include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NAME = mru_top
export DESIGN_NICKNAME = mru_top

MRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export VERILOG_FILES = $(MRU_ROOT)/rtl/mru_pkg.sv \
                       $(sort $(wildcard $(MRU_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(MRU_ROOT)/rtl/port/*.sv)) \
                       $(sort $(wildcard $(MRU_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(MRU_ROOT)/constraints/mru_top.flow.sdc

# cell banks and descriptor stores
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# the partition is read for its ports only, but slang elaborates its body, so the group table's Liberty is
# read too; the netlist can be linked into a database once the partition's abstract LEF and Liberty join the
# lists above
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SYNTH_BLACKBOXES = mru_port
