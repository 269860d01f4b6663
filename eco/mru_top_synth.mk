include $(dir $(lastword $(MAKEFILE_LIST)))../flow/synth/mru_top.mk

# the released RTL with the change applied (make eco-sources)
ECO_SOURCES := $(MRU_ROOT)/build/eco/src
export VERILOG_FILES = $(ECO_SOURCES)/rtl/mru_pkg.sv \
                       $(sort $(wildcard $(ECO_SOURCES)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(ECO_SOURCES)/rtl/port/*.sv)) \
                       $(sort $(wildcard $(ECO_SOURCES)/rtl/top/*.sv))
