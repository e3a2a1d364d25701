# Slice macros

source $::env(FLOW_LIB)/macros.tcl
source $::env(LEVEL_SETUP)

# Spread the macros over the north edge
set core [[ord::get_db_block] getCoreArea]
set instances [lmap name $::macro_row { macro_instance $name }]
set widths [lmap inst $instances { macro_width $inst }]
set free [expr { [ord::dbu_to_microns [$core dx]] - [tcl::mathop::+ {*}$widths] }]
set bay [expr { $free / [llength $instances] }]

set x [ord::dbu_to_microns [$core xMin]]
foreach inst $instances width $widths {
  set x [expr { $x + $bay }]
  place_at_edge $inst $x north R0
  set x [expr { $x + $width }]
}

# Keep the pin edges clear
foreach inst $instances {
  pin_edge_keepout $inst west $::macro_pin_keepout
}
