# DESIGN
export DESIGN_NAME     = digne_lpm
export DESIGN_NICKNAME = digne_lpm
export PLATFORM        = asap7

FLOW_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR     ?= $(realpath $(FLOW_CONFIG_DIR)..)
LANES           ?= 12

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_TOP_PARAMS  = LANES $(LANES)
export SDC_FILE            = $(PROJECT_DIR)/constraints/digne_lpm_func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# SYNTHESIS
# The slow corner, because the platform defaults to the fast one. The first Vt named gives the
# flops and clock buffers.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and yosys' own ABC pass give slow carry chains at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export SYNTH_SCRIPT   = $(PROJECT_DIR)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1119.8
