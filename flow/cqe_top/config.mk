# Top

export DESIGN_NAME = cqe_top
MACROS =
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_DIR)/cqe_top

# The partitions enter as their abstracts' Liberty cells
export VERILOG_FILES = $(RTL_DIR)/cqe_clock_gate.sv $(RTL_DIR)/cqe_sync.sv \
  $(sort $(wildcard $(RTL_DIR)/cqe_ring_node*.sv $(RTL_DIR)/cqe_top*.sv $(RTL_DIR)/cqe_dist*.sv))

# Placed partitions, by their abstracts
PARTITIONS = cqe_slice cqe_seq
partition_results = $(PROJECT_DIR)/build/flow/$(1)/results/asap7/$(1)/base
export PARTITION_LEFS = $(foreach name,$(PARTITIONS),$(call partition_results,$(name))/$(name).lef)
export PARTITION_SLOW_LIBS = $(foreach name,$(PARTITIONS),$(call partition_results,$(name))/$(name)_slow.lib)
export PARTITION_FAST_LIBS = $(foreach name,$(PARTITIONS),$(call partition_results,$(name))/$(name)_fast.lib)
PARTITION_TYPICAL_LIBS = $(foreach name,$(PARTITIONS),$(call partition_results,$(name))/$(name)_typical.lib)

# Partitions as black boxes with their RTL's ports, for the constraint check
# of the top's netlist before any partition is placed
ifdef PARTITIONS_BLACKBOXED
MACROS = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export VERILOG_FILES += $(filter $(RTL_DIR)/cqe_sram%,$(RTL_WRAPPERS)) \
  $(sort $(wildcard $(RTL_DIR)/cqe_slice*.sv $(RTL_DIR)/cqe_seq*.sv))
export SYNTH_BLACKBOXES = $(PARTITIONS)
PARTITION_LEFS =
PARTITION_SLOW_LIBS =
PARTITION_FAST_LIBS =
endif

# Outline: west strip 20.304, two slices 164.16 with two 11.664 um channels,
# the sequencer 40.878 wide and the east strip 1.944, all whole sites; two
# slices 130.41 high and the middle strip 29.43. The core starts at 2.16 um,
# a whole number of rows, sites and M4 and M5 pitches, and the west strip is
# sized so that the sequencer, which fills the core height, keeps its pins
# on the top's tracks. The east strip's rows hold the buffers between the
# east ports and the sequencer. The core stops 0.216 um short of the east
# die edge: where the rails and straps touched it, the grid made supply pins
# on M1, M2, M6 and M8 as well as M9.
export DIE_AREA = 0 0 417.15 294.57
export CORE_AREA = 2.16 2.16 416.934 292.41

# Stage scripts
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export LEVEL_SETUP = $(LEVEL_DIR)/setup.tcl

# The macro placer only checks the fixed partitions, and the sequencer
# fills the core height, so it gets no halo there.
export MACRO_PLACE_HALO = 0 0

# Plain channels lose their rows entirely, whatever the track snap of the
# partitions leaves of them: the halo is over half of the 11.664 um channel
export MACRO_ROWS_HALO_X = 5.9
# The halo also cuts the east strip, so the strip gets its rows and end
# cells back after the cut
export POST_TAPCELL_TCL = $(LEVEL_DIR)/tapcell_post.tcl

# Clock tree
# The top's hooks remove the channel keep-outs ahead of the tree, build the
# tree for the top's own registers, and give the partitions a trunk of
# their own, balanced to their views' clock-tree paths. Hold repair stops
# at a utilization that here counts the partitions' area (85% at
# placement), while the strips' rows hold about 5% cells.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
export CTS_HOLD_MAX_UTILIZATION = 95
# The top's own registers are balanced to the partitions by its own hook
export PORT_REGISTER_TOLERANCE =

# Routing
# The top's clock nets route on M6 and M7 (route_pre.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_pre.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55

# Every port gets a buffer of the top; the east ones stand in the east strip
export DONT_BUFFER_PORTS = 0

# Final layout
# The partitions' layouts are merged into the top's GDS
export ADDITIONAL_GDS = $(foreach name,$(PARTITIONS),$(call partition_results,$(name))/6_final.gds)

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis of the final report
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_pre.tcl

# Repair after routing: balance the partitions' clocks again on the
# extracted trunk before setup and hold repair
export ECO_PRE_REPAIR_TCL = $(LEVEL_DIR)/eco_clock.tcl
