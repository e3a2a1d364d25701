# Landing checks after global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB)/checks.tcl

set database [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb" }]
puts "Checking $database against $::env(SDC_FILE)"
read_db $database

check_macros_legal

# New buffers take their supplies by the design's own connection rules
global_connect
check_supplies

check_constraints_match $::env(SDC_FILE)
check_constrained_endpoints
puts "Landing checks passed"
