# Placed timing with the scan controls held

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the constraints as sign-off's functional mode does, with scan_en and
# test_mode held at 0 by case analysis
unset -nocomplain ::env(CQE_LAYOUT_FLOW)
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary and worst paths at the slow corner
source $::env(FLOW_LIB)/measure.tcl
set report $::env(REPORTS_DIR)/3_place_held_summary.rpt
write_level_summary $report slow
puts [exec cat $report]
report_checks -path_delay max -corner slow -group_path_count 3 -format end
