# Global routing summary

source $::env(FLOW_LIB)/measure.tcl
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
write_level_summary $::env(REPORTS_DIR)/5_grt_summary.rpt slow
puts [exec cat $::env(REPORTS_DIR)/5_grt_summary.rpt]
