PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/plan.mk

export PLATFORM = asap7
export DESIGN_NAME = cre_top

# SOURCES
# The partitions are hardened on their own and stand here as black boxes, with the
# placement-stage views that their flows write.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/fakeregfile_128x64.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/cre_top.sdc
export SYNTH_BLACKBOXES = cre_leaf cre_spine
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/blackbox_parameters.tcl
# Read for its cell name only, so the register-file wrapper inside the partitions elaborates.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
PARTITION_VIEWS = $(PROJECT_DIR)/build/$(1)/views/$(1)$(2)
export PARTITION_LEFS = $(call PARTITION_VIEWS,cre_leaf,.lef) $(call PARTITION_VIEWS,cre_spine,.lef)
export PARTITION_SLOW_LIBS = $(call PARTITION_VIEWS,cre_leaf,_slow.lib) $(call PARTITION_VIEWS,cre_spine,_slow.lib)
export PARTITION_FAST_LIBS = $(call PARTITION_VIEWS,cre_leaf,_fast.lib) $(call PARTITION_VIEWS,cre_spine,_fast.lib)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# The south band is twice the plan's first cut (8.64 um): the ingress registers, their
# output inverters and the hold cells of the ingress inputs filled some 60% of it under
# leaves 0 and 1, spilled into the channels' mouths and left twice the band's horizontal
# tracks in demand there (runs/13_top_corridors.rst). The partitions' relative heights
# stay as in flow/plan.mk, which the partitions read.
export LEAF_Y = 17.28
export SPINE_Y = 51.84
export DIE_HEIGHT = 185.76
# The monitor keep-out (x0 y0 x1 y1) stands under the spine, off centre in the lower half,
# 5.24 um below the spine.
export MONITOR_KEEPOUT = 190.08 21.6 215.08 46.6

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = core_clk {0 1 2 3} fab_clk {4}
export SCAN_COLUMNS = 1
