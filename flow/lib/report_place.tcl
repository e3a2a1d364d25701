# Placement summary

source $::env(FLOW_LIB)/measure.tcl

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_summary.rpt
write_level_summary $report slow
puts [exec cat $report]
