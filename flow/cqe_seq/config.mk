# Sequencer

export DESIGN_NAME = cqe_seq
MACROS = fakeram_256x64 fakeregfile_128x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_DIR)/cqe_seq

export VERILOG_FILES = $(RTL_WRAPPERS) $(sort $(wildcard $(RTL_DIR)/cqe_seq*.sv))

# Outline: the die spans the top's core height, two slices and the middle
# strip (290.25 um). 5,785 um2 of cells and macros at synthesis (run 008)
# over a 52% core is 11,125 um2, which sets the width at 40.7 um, rounded
# up to whole sites.
export DIE_AREA = 0 0 41.04 290.25
export CORE_AREA = 1.08 1.08 39.96 289.17

# Stage scripts
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export LEVEL_SETUP = $(LEVEL_DIR)/setup.tcl
# The common hook after the tree, then a buffer of their own for the SRAMs'
# clock pins
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.60
