include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NAME = mru_port
export DESIGN_NICKNAME = mru_port

MRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export VERILOG_FILES = $(MRU_ROOT)/rtl/mru_pkg.sv \
                       $(sort $(wildcard $(MRU_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(MRU_ROOT)/rtl/port/*.sv))
export SDC_FILE = $(MRU_ROOT)/constraints/mru_port.flow.sdc

# group table
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
