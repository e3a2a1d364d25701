# Supply checks after the grid

source $::env(FLOW_LIB)/checks.tcl
check_supplies
