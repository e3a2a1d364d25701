# Slice power grid

source $::env(FLOW_LIB)/partition_pdn.tcl
