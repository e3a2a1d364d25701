# Sequencer

export DESIGN_NAME = cqe_seq
MACROS = fakeram_256x64 fakeregfile_128x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_DIR)/cqe_seq

export VERILOG_FILES = $(RTL_WRAPPERS) $(sort $(wildcard $(RTL_DIR)/cqe_seq*.sv))

# Outline: the die spans the top's core height, two slices and the middle
# strip (290.25 um). 5,753.9 um2 of cells and macros at RTL freeze (run
# 018) over a 52% core is 11,065 um2, which sets the core at 38.4 um wide.
# The die is 757 sites wide (40.878 um), so that the top's east VDD strap
# at 414.16 um still lies inside the top's core.
export DIE_AREA = 0 0 40.878 290.25
export CORE_AREA = 1.08 1.08 39.798 289.17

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

# Repair setup to 10 ps, since the sequencer's cqe_ready and cqe_data paths
# lost 9 ps between the tree and sign-off (run 018)
export SETUP_SLACK_MARGIN = 10
