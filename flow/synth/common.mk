include $(dir $(lastword $(MAKEFILE_LIST)))libraries.mk

export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = $(MRU_USE_VT)
export ABC_CLOCK_PERIOD_IN_PS = 1250

# the stock adder map and the yosys abc pass gave slow arithmetic at this period
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SKIP_REPORT_METRICS = 1
