# Abstract views of a placed partition

source $::env(SCRIPTS_DIR)/util.tcl

if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 940 "Write timing views one corner a session, not for $::env(CORNERS)."
}
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the constraints in their view form, without the clock ports'
# driving cell, which write_timing_model would add to every arc.
set ::cqe_view_sdc 1
# Views come from the routed layout, from the layout after the tree, or
# from placement
set source [expr { [info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "place" }]
switch -- $source {
  final {
    read_db $::env(RESULTS_DIR)/6_final.odb
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
  cts {
    # The tree's clock pin load and latency, on placement parasitics
    read_db $::env(RESULTS_DIR)/4_cts.odb
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  place {
    read_db $::env(RESULTS_DIR)/3_place.odb
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    # Clocks are ideal until the tree is built
    set_clock_latency -source 0 [all_clocks]
  }
  default {
    utl::error FLW 942 "Unknown view source $source."
  }
}

# Write the views. Each corner's library gets a name of its own, or the
# top would read only the first.
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner \
  -cell_name $::env(DESIGN_NAME) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# Zero the clock-tree path of a placement view. Before the tree it holds
# the delay of the unbuffered clock net (up to 340 ps), which the top
# subtracts from every output arc, so that outputs arrive before their
# clock edge.
if { $source eq "place" } {
  set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
  set stream [open $view]
  set lines [split [read $stream] "\n"]
  close $stream
  set pending 0
  set zeroed 0
  set output {}
  foreach line $lines {
    if { [string match "*timing_type : max_clock_tree_path;*" $line] } {
      set pending 2
    } elseif { $pending > 0 && [regsub {values\("[^"]*"\)} $line {values("0.00000")} line] } {
      incr pending -1
      incr zeroed
    }
    lappend output $line
  }
  set stream [open $view w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  if { $zeroed == 0 } {
    utl::error FLW 941 "No clock-tree path found in $view."
  }
}
puts "Wrote the $view_corner view and the abstract of $::env(DESIGN_NAME) from the $source layout"
