# Tracker slice

export DESIGN_NAME = cqe_slice
MACROS = fakeram_256x64 fakeram7_256x32
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR = $(FLOW_DIR)/cqe_slice

export VERILOG_FILES = $(RTL_WRAPPERS) $(sort $(wildcard $(RTL_DIR)/cqe_slice*.sv))

# Synthesis
# Every bank of 16 slot records stays a module of its own, so that its
# decoders, compares and read multiplexers are built from its own records
# and placed beside them (run 013).
# The front end names each instance's module after its path.
SLICE_BANKS = 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
export SYNTH_KEEP_MODULES = $(foreach bank,$(SLICE_BANKS),cqe_slice_bank$$cqe_slice.g_bank[$(bank)].u_bank)

# Outline at RTL freeze: 11,211.4 um2 of cells and macros at synthesis
# (run 018) over a 54% core is 20,762 um2. The core keeps 475 rows
# (128.25 um) and is 162.0 um wide, a whole number of sites and M4 and M5
# pitches (0.432 um).
export DIE_AREA = 0 0 164.16 130.41
export CORE_AREA = 1.08 1.08 163.08 129.33

# Stage scripts
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export LEVEL_SETUP = $(LEVEL_DIR)/setup.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62

# Clock tree
# The tree's clock nets get no double-spaced routing rule. With it, the
# congestion markers of the slice's global routing carried almost four
# times the overflow (runs 010 and 011). CTS_ARGS replaces the flow's own
# arguments, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list "$(CTS_BUF_LIST)"
