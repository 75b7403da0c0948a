PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/plan.mk

export PLATFORM = asap7
export DESIGN_NAME = cre_spine

# SOURCES
# The register-file model is for simulation only: the macro comes from its LEF and Liberty.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/fakeregfile_128x64.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/cre_spine.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
export PARTITION_HEIGHT = $(SPINE_HEIGHT)
export CORE_UTILIZATION = 52

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.65
export SCAN_CHAINS = core_clk {0 1 2 3}
