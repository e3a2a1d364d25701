# Top clock tree, after the tree builder

source $::env(LEVEL_SETUP)
source [file join [file dirname [info script]] clock_lib.tcl]

# Group the partition pins by clock net
set pins_of [dict create]
foreach entry $::cqe_partition_clock_pins {
  lassign $entry iterm net_name
  dict lappend pins_of $net_name $iterm
}

# Centre lines of the middle strip and of the west strip's rows
lassign [core_box] x0 y0 x1 y1
set strip_y [expr { ($y0 + $y1) / 2 }]
# The lowest row of the west strip: the west-most of the lowest rows, since
# the east strip's rows, made after the row cut, can come first in the list
lassign [lindex [lsort -integer -index 1 [lsort -integer -index 0 $::rows]] 0] row_x0 row_y0 row_x1
set strip_x [ord::dbu_to_microns [expr { ($row_x0 + $row_x1) / 2 }]]
# The east strip's rows, past the sequencer, are not the middle strip's
set seq_west [[[$block findInst u_seq] getBBox] xMin]
set east [tcl::mathfunc::max {*}[lmap row $::rows {
  expr { [lindex $row 1] < [ord::microns_to_dbu $strip_y] && [lindex $row 3] > [ord::microns_to_dbu $strip_y]
         && [lindex $row 2] <= $seq_west ? [lindex $row 2] : 0 }
}]]
set east [expr { [ord::dbu_to_microns $east] - 2.0 }]

set trunks [dict create]
set taps [dict create]
set tree_cells [dict create]
dict for {net_name iterms} $pins_of {
  set root [$block findNet $net_name]
  set port_x [ord::dbu_to_microns [[[lindex [$root getBTerms] 0] getBBox] xMin]]

  # Find the top's own tree, which is fed from the trunk further down
  dict set tree_cells $net_name [repeaters_to_tree $root]

  # Run the trunk north through the west strip and east along the middle
  # strip to the last row before the sequencer
  set points [list [list $port_x [expr { $y0 + 2.0 }]]]
  set north_steps [expr { int(ceil(($strip_y - $y0) / $::trunk_step)) }]
  for { set index 1 } { $index <= $north_steps } { incr index } {
    lappend points [list $strip_x [expr { $y0 + ($strip_y - $y0) * $index / $north_steps }]]
  }
  # Going east, the trunk stops at each partition pin's x, so that the pin
  # is tapped straight across the strip. With even steps the east slices'
  # pins were tapped 47 um back west from a buffer that also fed the top's
  # own tree and the sequencer, and reached their pins 263 ps after the
  # edge at SS (run 021).
  set stops {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [ord::dbu_to_microns $pin_x]
    if { $pin_x > $strip_x + $::trunk_step / 6.0 && $pin_x < $east } {
      lappend stops $pin_x
    }
  }
  lappend stops $east
  set from $strip_x
  foreach stop [lsort -real -unique $stops] {
    set steps [expr { max(1, int(ceil(($stop - $from) / $::trunk_step))) }]
    for { set index 1 } { $index <= $steps } { incr index } {
      lappend points [list [expr { $from + ($stop - $from) * $index / $steps }] $strip_y]
    }
    set from $stop
  }
  set previous $root
  set nodes {}
  set index 0
  foreach point $points {
    set inst [add_clock_buffer $::trunk_master "clktrunk_${net_name}_$index" $previous {*}$point]
    set previous [[$inst findITerm Y] getNet]
    lappend nodes [list $inst {*}$point]
    incr index
  }
  dict set trunks $net_name $nodes

  # Tap each partition pin from the nearest trunk buffer through a buffer
  # of its own at the row nearest the pin
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [ord::dbu_to_microns $pin_x]
    set pin_y [ord::dbu_to_microns $pin_y]
    set nearest {}
    set nearest_distance 1e30
    foreach node $nodes {
      lassign $node inst x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $distance < $nearest_distance } {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set tap [add_clock_buffer $::trunk_master "clktap_[string map {/ _} $pin]" [[$nearest findITerm Y] getNet] $pin_x $pin_y]
    $iterm connect [[$tap findITerm Y] getNet]
    dict set taps $pin $tap
  }
  puts "Built the $net_name trunk: [llength $nodes] buffers, [llength $iterms] partition taps"
}

# Take the top's trees off the ports
# The repeaters from a port to its tree's root give way to the trunk.
set tree_roots [dict create]
dict for {net_name cells} $tree_cells {
  set tree_root [lindex $cells end]
  [$tree_root findITerm A] disconnect
  foreach inst [lrange $cells 0 end-1] {
    remove_buffer $inst
  }
  feed_tree $net_name $tree_root {*}[lindex [dict get $trunks $net_name] 0]
  dict set tree_roots $net_name $tree_root
}
estimate_parasitics -placement
unset_timing_derate

# Balance each clock across the levels
# Each partition's flops lie between the earliest and latest clock-tree
# path of its view behind its pin. Delay every partition until its latest
# flop meets the latest of all, which the far end of the die sets. The
# sequencer's own spread (96 ps at SS on clk) then sets the spread across
# the levels.
#
# The top's registers sit near the root of the trunk and need about 200 ps
# more than their own tree gives. Gate delay at FF falls to 0.46 of its SS
# value while wire delay stays, so a delay chain at the tree's root put the
# registers 61 ps ahead of the sequencer's at FF and failed hold on the east
# ports, which no top cell can reach. Each top tree is therefore fed from
# the trunk buffer that brings its registers nearest the middle of the
# partitions' flops, back along the strips, and delay buffers make up only
# what remains.
set spans [dict create]
set added 0
dict for {net_name tree_root} $tree_roots {
  set latest_all 0.0
  dict for {pin tap} $taps {
    if { [lindex [split $pin /] 1] ne $net_name } {
      continue
    }
    lassign [split $pin /] partition
    set span [view_tree_path [[[$block findInst $partition] getMaster] getName] $net_name]
    dict set spans $pin $span
    set latest_all [expr { max($latest_all, [rise_arrival $pin] + [lindex $span 1]) }]
  }
  puts [format "Balancing the partitions' latest %s flops to %.1f ps" $net_name $latest_all]
  dict for {pin span} $spans {
    if { [lindex [split $pin /] 1] eq $net_name } {
      incr added [delay_until "clkdelay_[string map {/ _} $pin]" [dict get $taps $pin] $latest_all $pin [lindex $span 1]]
    }
  }

  # The top's registers go to the middle of the partitions' flops: the mean
  # of each partition's earliest and latest flop, over the partitions. Fed
  # so that their latest met the partitions' latest (run 015), they came
  # 50 ps after the partitions' middle at SS, their latest reached 610 ps,
  # and the 5% derates on that latency cost hold buffers of 270 ps at SS on
  # the top's input ports.
  set middle_sum 0.0
  set middle_count 0
  dict for {pin span} $spans {
    if { [lindex [split $pin /] 1] eq $net_name } {
      set middle_sum [expr { $middle_sum + [rise_arrival $pin] + ([lindex $span 0] + [lindex $span 1]) / 2 }]
      incr middle_count
    }
  }
  set top_target [expr { $middle_sum / $middle_count }]
  puts [format "Balancing the top's %s registers to a mean of %.1f ps" $net_name $top_target]

  # Feed the tree from the trunk buffer that brings the registers' mean
  # nearest the target without passing it, and delay the rest. Passing it
  # cannot be taken back.
  set trials {}
  foreach node [dict get $trunks $net_name] {
    feed_tree $net_name $tree_root {*}$node
    estimate_parasitics -placement
    lassign [top_arrivals $net_name] mean low high
    set short [expr { $top_target - $mean }]
    lappend trials [list [expr { $short >= 0 ? $short : 1e6 - $short }] $node]
  }
  lassign [lindex [lsort -real -index 0 $trials] 0] miss chosen
  feed_tree $net_name $tree_root {*}$chosen
  estimate_parasitics -placement
  incr added [delay_until "clkdelay_top_$net_name" $tree_root $top_target $net_name 0]
  puts "Fed the top's $net_name tree from [[lindex $chosen 0] getName]"
}
puts "Added $added delay buffers"

# Report the clock arrivals of each level
set report [open $::env(REPORTS_DIR)/4_cts_clock_balance.rpt w]
puts $report "Clock arrivals at SS without derates, before hold repair (ps)"
puts $report [format "%-18s %8s %8s %8s %8s" sink pin earliest mean latest]
foreach clock [dict keys $tree_roots] {
  dict for {pin span} $spans {
    if { [lindex [split $pin /] 1] ne $clock } {
      continue
    }
    set arrival [rise_arrival $pin]
    lassign $span earliest latest
    puts $report [format "%-18s %8.1f %8.1f %8s %8.1f" $pin $arrival [expr { $arrival + $earliest }] "" \
      [expr { $arrival + $latest }]]
  }
  lassign [top_arrivals $clock] mean low high
  puts $report [format "%-18s %8s %8.1f %8.1f %8.1f" "top $clock" "" $low $mean $high]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_cts_clock_balance.rpt]

# Tie the new clock cells to the supplies. Cells made here are on no
# supply net until global_connect runs, and sign-off's grid check found
# the 92 supply pins of the trunk, tap, return and delay buffers on none.
global_connect

# Keep repair off the new clock cells
# Setup repair swapped the top's delay chain to SLVT and pulled its
# registers 65 ps early.
foreach inst [$block getInsts] {
  if { [regexp {^clk(trunk|tap|delay|return)_} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# Keep hold repair off ports wired straight to a partition
# Port buffering skips constant outputs, so the sequencer's tied cqe_data
# bits are the ones left. Before the east strip had rows, hold buffers on
# such nets were legalized 410 um away in the west strip, which cost 1.7 ns
# of setup.
set direct 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] isBlock] } {
    $net setDoNotTouch 1
    incr direct
  }
}
puts "Kept repair off $direct port nets wired straight to a partition"

source $::env(FLOW_LIB)/cts_post.tcl
