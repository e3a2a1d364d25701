# Settings of the clock tree and routing stages

# Clock tree
# The flow's own repair after the tree runs before the port delays follow
# the tree, so repair runs in the hook instead, against the SDC read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_LIB)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_LIB)/cts_post.tcl
export CQE_SDC = $(SDC_FILE)
# Hang port registers more than 15 ps from the mean clock arrival at any
# corner on a net of their branch within 40 um that arrives nearer the
# mean, since the port budgets count from the mean. Routing moved the
# sequencer's ctx_valid registers from 13 to 28 ps after the mean at SS
# (run 021), so 20 ps left too little.
export PORT_REGISTER_TOLERANCE ?= 15
export PORT_REGISTER_REACH ?= 40
# A net that moved port registers bring over 40 sinks is split onto
# copies of its buffer, and a clock gate's net takes them up to 40 sinks:
# the sequencer's BUFx12 with 81 sinks saw 85.6 ps of clock slew at TT
# against the limit of 60 (run 029), which about 57 sinks would reach
export PORT_REGISTER_MAX_LOADS ?= 40
# First take delay buffers out of the root of the tree builder's separate
# register tree where it arrives after the mean at every corner
# (balance_register_tree in flow/lib/port_clock.tcl)
export REGISTER_TREE_BALANCE ?= 1
# Bound setup repair after the tree. Where the RTL misses by a wide margin,
# repair runs for hours without closing it.
export CTS_SETUP_ITERATIONS ?= 2000
export CTS_HOLD_MAX_UTILIZATION ?= 70
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# Keep buffers through setup repair. Its buffer removal took five of the six
# repeaters off a 200 um scan port wire, and a do-not-touch mark stops hold
# repair on that net instead (RSZ-3009).
export SKIP_BUFFER_REMOVAL = 1

# Keep 5 ps of setup margin in each level, since flat timing read a path
# inside a slice 2.2 ps short where the slice alone met it (run 019)
export SETUP_SLACK_MARGIN ?= 5

# Keep 10 ps of hold margin in each level, since flat timing reads hold
# inside a partition a few picoseconds worse than the level alone
export HOLD_SLACK_MARGIN = 10

# Repair slew to 10% under the limits from the tree on. Without a margin,
# detailed routing left 11 pins of the slice at 0.3275 ns against the FF
# corner's 0.32 (sign-off, run 017), and no repair runs after it.
export SLEW_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/route_pre.tcl
# After repair, shrink the hold cells behind input ports against global
# routing wires, then report
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/route_post.tcl
