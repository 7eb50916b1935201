export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT ?= LVT
export ABC_CLOCK_PERIOD_IN_PS = 840
export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1

# The stock adder map (FAx1, HAxp5) is slow at this clock.
export ADDER_MAP_FILE :=
