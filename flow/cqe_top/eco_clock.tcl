# Top clock balance on the routed trunk, in the repair stage after routing
#
# The tree step balances the partitions on placement estimates of the
# trunk. Routed and extracted, the trunk reached the west slices 11 ps and
# the east ones 30 ps later than estimated at SS (run 020), which left the
# clock spread across the levels at 107.4 ps. This step measures each
# partition's latest flop again on the extracted wires and delays the
# early ones up to the latest, and the top's own registers up to the
# middle of the partitions' flops. It only adds delay, so the latest
# arrival of all does not move. Repair of setup and hold follows it.

source [file join [file dirname [info script]] clock_lib.tcl]
set ::clock_estimate_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef

# The views' clock-tree paths are without derates, and so is the measure
unset_timing_derate

# Latest flop of all partitions on a clock: their pins' arrivals plus the
# latest clock-tree path of each view
proc latest_flop { pins } {
  set latest 0.0
  foreach entry $pins {
    lassign $entry pin tap span
    set latest [expr { max($latest, [rise_arrival $pin] + [lindex $span 1]) }]
  }
  return $latest
}

set added {}
foreach clock {clk ring_clk} {
  # Partition clock pins, each behind the tap buffer that the tree step gave it
  set pins {}
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] || [$inst findITerm $clock] eq "NULL" } {
      continue
    }
    set pin "[$inst getName]/$clock"
    set tap [$::block findInst "clktap_[string map {/ _} $pin]"]
    if { $tap eq "NULL" } {
      utl::error FLW 970 "No tap buffer ahead of $pin."
    }
    set span [view_tree_path [[$inst getMaster] getName] $clock]
    lappend pins [list $pin $tap $span]
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 971 "No partition pin on $clock."
  }

  set latest_all [latest_flop $pins]
  puts [format "Routed balance of %s: partitions' latest flops to %.1f ps" $clock $latest_all]
  foreach entry $pins {
    lassign $entry pin tap span
    set before [expr { [rise_arrival $pin] + [lindex $span 1] }]
    # The tree step keeps repair off its cells; this step alone edits them
    set kept [$tap isDoNotTouch]
    $tap setDoNotTouch 0
    set count [delay_until "clkeco_[string map {/ _} $pin]" $tap $latest_all $pin [lindex $span 1]]
    $tap setDoNotTouch $kept
    puts [format "  %-18s latest %.1f to %.1f ps with %d delay buffers" $pin $before \
      [expr { [rise_arrival $pin] + [lindex $span 1] }] $count]
    lappend added {*}[lsearch -all -inline [lmap inst [$::block getInsts] { $inst getName }] "clkeco_[string map {/ _} $pin]_*"]
  }

  # The top's own registers go to the middle of the partitions' flops
  set middle_sum 0.0
  foreach entry $pins {
    lassign $entry pin tap span
    set middle_sum [expr { $middle_sum + [rise_arrival $pin] + ([lindex $span 0] + [lindex $span 1]) / 2 }]
  }
  set top_target [expr { $middle_sum / [llength $pins] }]
  set root [$::block findInst "clkbuf_0_$clock"]
  if { $root eq "NULL" } {
    utl::error FLW 972 "No root buffer clkbuf_0_$clock of the top's own $clock tree."
  }
  set before [lindex [top_arrivals $clock] 0]
  set kept [$root isDoNotTouch]
  $root setDoNotTouch 0
  set count [delay_until "clkeco_top_$clock" $root $top_target $clock 0]
  $root setDoNotTouch $kept
  puts [format "  top %-14s mean %.1f to %.1f ps against %.1f ps with %d delay buffers" $clock $before \
    [lindex [top_arrivals $clock] 0] $top_target $count]
  lappend added {*}[lsearch -all -inline [lmap inst [$::block getInsts] { $inst getName }] "clkeco_top_${clock}_*"]
}

# Keep repair off the new clock cells, as off those of the tree step
foreach name $added {
  [$::block findInst $name] setDoNotTouch 1
}
global_connect
puts "Added [llength $added] clock delay buffers on the routed trunk"

# Back to the constraints' derates, and the parasitics estimated once more
# after the last edit for the repair that follows
read_sdc $::env(CQE_SDC)
set_propagated_clock [all_clocks]
clock_estimate NULL
