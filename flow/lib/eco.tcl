# Engineering change on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl

set eco_start [clock seconds]
proc progress { message } {
  set elapsed [expr { [clock seconds] - $::eco_start }]
  set peak 0
  set status [open /proc/[pid]/status]
  foreach line [split [read $status] "\n"] {
    regexp {^VmHWM:\s+([0-9]+)} $line -> peak
  }
  close $status
  puts [format "ECO %3d:%02d %5.1f GB  %s" [expr { $elapsed / 60 }] [expr { $elapsed % 60 }] \
    [expr { $peak / 1048576.0 }] $message]
}

# Load the routed layout
load_design 5_3_fillcell.odb 5_route.sdc
source_env_var_if_exists FASTROUTE_TCL
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
progress "loaded [$block getName]"

# Parasitics of the routed wires. Placement estimates go in first, so that
# repair re-estimates the nets it edits and keeps the extracted values on
# all others.
define_process_corner -ext_model_index 0 X
proc annotate_routed_wires { spef } {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  file delete -force $::env(DESIGN_NAME).totCap
  log_cmd read_spef $spef
}
log_cmd estimate_parasitics -placement
annotate_routed_wires $::env(OBJECTS_DIR)/5_4_eco_before.spef

# Port delays count from the mean clock arrival, so read the constraints
# again on the routed clock tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
set_propagated_clock [all_clocks]
progress "extracted the routed wires"

# Clock pins of registers, worst slew first: {slew_ps pin net}. SRAM clock
# pins are left out, as sign-off leaves them out of its clock slew.
proc clock_sink_slews { corner } {
  set scene [list [sta::find_scene $corner]]
  set rows {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [expr { max([$vertex slew_scenes_string rise $scene max 0 2], \
      [$vertex slew_scenes_string fall $scene max 0 2]) }]
    lappend rows [list $slew $pin [get_nets -of_objects $pin]]
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# Slew checks of a corner: {violators worst_pin worst_slew_ps}
proc slew_check { corner } {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -scenes $corner -max_count 100000
  set violators [regexp -all -line {\(VIOLATED\)$} [utl::redirectStringEnd]]
  utl::redirectStringBegin
  report_check_types -max_slew -scenes $corner
  set text [utl::redirectStringEnd]
  set worst_pin ""
  set worst_slew 0.0
  regexp -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+} $text -> worst_pin worst_slew
  return [list $violators $worst_pin $worst_slew]
}

# Clock slew target at the slow corner. Sign-off allows 60 ps at the
# typical corner, which the flow does not time; sink slews there ran 5%
# under the slow corner's.
set clock_slew_target 55.0

# Timing figures of both corners, into the report and the log
proc write_figures { file title } {
  set figures [dict create]
  set stream [open $file a]
  puts $stream "$title\n"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lassign [slew_check $corner] violators worst_pin worst_slew
    set sinks [clock_sink_slews $corner]
    set over 0
    foreach row $sinks {
      if { [lindex $row 0] <= $::clock_slew_target } {
        break
      }
      incr over
    }
    set values [dict create \
      slew_violators $violators worst_slew_ps $worst_slew worst_slew_pin $worst_pin \
      setup_wns_ps [expr { 1e12 * [sta::worst_slack_scene $scene max] }] \
      setup_tns_ps [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] \
      hold_wns_ps [expr { 1e12 * [sta::worst_slack_scene $scene min] }] \
      hold_tns_ps [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene min] }] \
      clock_slew_ps [lindex $sinks 0 0] clock_slew_pin [get_full_name [lindex $sinks 0 1]] \
      clock_sinks_over $over]
    dict set figures $corner $values
    dict with values {
      puts $stream [format "%-5s slew violators %d, worst %.1f ps at %s" $corner $violators $worst_slew $worst_pin]
      puts $stream [format "%-5s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        $setup_wns_ps $setup_tns_ps $hold_wns_ps $hold_tns_ps]
      puts $stream [format "%-5s clock pin slew %.1f ps at %s, %d pins over %.0f ps" $corner \
        $clock_slew_ps $clock_slew_pin $clock_sinks_over $::clock_slew_target]
    }
  }
  puts $stream "\nworst clock pins (slew at [join $::env(CORNERS) {, }] in ps)"
  set slow_sinks [clock_sink_slews [lindex $::env(CORNERS) 0]]
  set other [dict create]
  foreach corner [lrange $::env(CORNERS) 1 end] {
    foreach row [clock_sink_slews $corner] {
      dict lappend other [get_full_name [lindex $row 1]] [lindex $row 0]
    }
  }
  foreach row [lrange $slow_sinks 0 9] {
    lassign $row slew pin net
    set name [get_full_name $pin]
    puts $stream [format "  %7.1f %s  %s  %s" $slew [join [dict get $other $name]] $name [get_full_name $net]]
  }
  puts $stream ""
  close $stream
  foreach corner $::env(CORNERS) {
    report_check_types -max_slew -violators -scenes $corner -max_count 100 >> $file
  }
  puts [exec cat $file]
  return $figures
}

set eco_report $::env(REPORTS_DIR)/5_4_eco.rpt
file delete -force $eco_report
set before [write_figures $eco_report "Before the change"]
progress "reported the routed layout"

# Masters and places of the instances, and the pins of each net
proc instance_places { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins { } {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Take the fillers out and record the layout before the edits
set instance_count [llength [$block getInsts]]
remove_fillers
progress "took out [expr { $instance_count - [llength [$block getInsts]] }] fillers"
set places_before [instance_places]
set pins_before [net_pins]
log_cmd global_route -start_incremental
progress "recorded [dict size $places_before] instances and [dict size $pins_before] nets"

# Repair slew and capacitance
repair_design_helper
progress "repaired slew and capacitance"

# Worst register clock pin slew on a net at a corner
proc sink_slew { net corner } {
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if { ![dict exists $::register_clock_pins [get_full_name $pin]] } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set worst [expr { max($worst, [$vertex slew_scenes_string $edge $scene max 0 2]) }]
    }
  }
  return $worst
}

proc pin_location { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

set register_clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

# Repair clock slew at the leaves. Clock nets are left alone by
# repair_design, and the ring clock's leaves run 90 um to the ring ports.
# First upsize the driver within the tree's buffers, then hang the pins
# over the target on a new buffer at their centroid.
set clock_buffers [lsort -command { apply { { a b } {
  expr { [[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth] }
} } } $::env(CTS_BUF_LIST)]
set slow_corner [lindex $::env(CORNERS) 0]
set over_target [dict create]
foreach row [clock_sink_slews $slow_corner] {
  lassign $row slew pin net
  if { $slew <= $clock_slew_target } {
    break
  }
  dict lappend over_target $net $pin
}
set clock_buffer_count 0
dict for {net pins} $over_target {
  set net_name [get_full_name $net]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    utl::error FLW 985 "Clock net $net_name has [llength $driver] drivers."
  }
  set driver_cell [get_cells -of_objects $driver]
  set master [get_property $driver_cell ref_name]
  puts [format "%s: %d pins over %.0f ps, worst %.1f ps, driven by %s (%s)" $net_name [llength $pins] \
    $clock_slew_target [sink_slew $net $slow_corner] [get_full_name $driver_cell] $master]

  # Upsize the driver
  set size [lsearch -exact $clock_buffers $master]
  if { $size >= 0 } {
    foreach larger [lrange $clock_buffers [expr { $size + 1 }] end] {
      replace_cell $driver_cell [lindex [get_lib_cells */$larger] 0]
      puts [format "  driver to %s: worst %.1f ps" $larger [sink_slew $net $slow_corner]]
      if { [sink_slew $net $slow_corner] <= $clock_slew_target } {
        break
      }
    }
  }
  if { [sink_slew $net $slow_corner] <= $clock_slew_target } {
    continue
  }

  # Split off the pins still over the target
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if { ![dict exists $register_clock_pins $name] } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set scene [list [sta::find_scene $slow_corner]]
    if { max([$vertex slew_scenes_string rise $scene max 0 2], [$vertex slew_scenes_string fall $scene max 0 2]) \
      > $clock_slew_target } {
      lappend loads $pin
      lassign [pin_location $pin] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
  }
  set x [ord::dbu_to_microns [expr { $sum_x / [llength $loads] }]]
  set y [ord::dbu_to_microns [expr { $sum_y / [llength $loads] }]]
  set buffer_name clkbuf_eco_$clock_buffer_count
  set buffer_net clknet_eco_$clock_buffer_count
  incr clock_buffer_count
  insert_buffer -net $net -load_pins $loads -location [list $x $y] -buffer_cell \
    [lindex [get_lib_cells */[lindex $clock_buffers 0]] 0] -buffer_name $buffer_name -net_name $buffer_net
  foreach cell $clock_buffers {
    replace_cell [get_cells $buffer_name] [lindex [get_lib_cells */$cell] 0]
    est::estimate_parasitic_net $net
    est::estimate_parasitic_net [get_nets $buffer_net]
    set worst [expr { max([sink_slew $net $slow_corner], [sink_slew [get_nets $buffer_net] $slow_corner]) }]
    puts [format "  %d pins on %s (%s) at (%.2f, %.2f): worst %.1f ps" [llength $loads] $buffer_name $cell \
      $x $y $worst]
    if { $worst <= $clock_slew_target } {
      break
    }
  }
  if { $worst > $clock_slew_target } {
    utl::warn FLW 986 "Clock pins of $net_name stay at [format %.1f $worst] ps on the largest buffer."
  }
}
progress "repaired clock slew on [dict size $over_target] nets with $clock_buffer_count new buffers"

# Repair hold with the hold buffers too, as after the tree. Hold repair
# must not cost setup, which it checks only against its own margin.
proc setup_figures { } {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend figures [expr { 1e12 * [sta::worst_slack_scene $scene max] }] \
      [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }]
  }
  return $figures
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*}]
set setup_before [setup_figures]
repair_timing_helper -hold -max_utilization $::env(CTS_HOLD_MAX_UTILIZATION)
set setup_after [setup_figures]
foreach corner $::env(CORNERS) {wns_before tns_before} $setup_before {wns_after tns_after} $setup_after {
  puts [format "%s setup across hold repair: WNS %.2f to %.2f ps, TNS %.2f to %.2f ps" $corner \
    $wns_before $wns_after $tns_before $tns_after]
  if { $wns_after < $wns_before - 1.0 || $tns_after < $tns_before - 1.0 } {
    utl::error FLW 987 "Hold repair cost setup at the $corner corner."
  }
}
progress "repaired hold"

# Legalize the new and changed cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
       && [dict get $places_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set placement_violations [check_placement -verbose]
if { $placement_violations } {
  utl::error FLW 988 "$placement_violations placement violations after legalizing the change."
}
progress "legalized [expr { [llength [$block getInsts]] - [llength $locked] }] cells"

# Nets to route again: new nets, nets with other pins, and nets on a new,
# resized or moved instance
set places_after [instance_places]
set changed_instances [dict create]
dict for {name place} $places_after {
  if { ![dict exists $places_before $name] || [dict get $places_before $name] ne $place } {
    dict set changed_instances $name 1
  }
}
set pins_after [net_pins]
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name] }]
  foreach iterm [$net getITerms] {
    if { $changed } {
      break
    }
    set changed [dict exists $changed_instances [[$iterm getInst] getName]]
  }
  if { $changed } {
    incr rerouted
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
progress "[dict size $changed_instances] instances changed, $rerouted nets to route again"

# Route the change
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend route_args -drc_report_iter_step 5
}
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [concat [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log] $route_args]

# Route in detail. A pin that the router finds no access to (DRT-1231)
# usually sits under a wire kept from the old routing: take the wires off
# the nets of its instance and route once more.
proc route_detailed { arguments } {
  utl::teeStringBegin
  set failed [catch { log_cmd detailed_route {*}$arguments } message]
  set text "[utl::teeStringEnd]\n$message"
  if { !$failed } {
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if { ![string match *DRT-1231* $text] || [llength $pins] == 0 } {
    error $message
  }
  set block [ord::get_db_block]
  foreach {match name} $pins {
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" } {
      utl::error FLW 989 "No pin $name for the router's access failure."
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        puts "Taking the wires off [$net getName] for $name"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  log_cmd detailed_route {*}$arguments
}

route_detailed $route_args
progress "routed the change"

# Repair antennas as the flow does after routing
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set antenna_rounds 0
  while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    route_detailed $route_args
    incr antenna_rounds
  }
  progress "repaired antennas in $antenna_rounds rounds"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

if { ![design_is_routed -verbose] } {
  utl::error FLW 990 "The change left nets unrouted."
}
set drc_stream [open $drc_report]
set drc_count [regexp -all -line {^violation type:} [read $drc_stream]]
close $drc_stream
if { $drc_count } {
  utl::error FLW 991 "$drc_count routing violations after the change, listed in $drc_report."
}

# Fill and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
set placement_violations [check_placement -verbose]
if { $placement_violations } {
  utl::error FLW 992 "$placement_violations placement violations after filling."
}
progress "filled"

# Report the changed layout
annotate_routed_wires $::env(OBJECTS_DIR)/5_4_eco_after.spef
read_sdc $::env(CQE_SDC)
set_propagated_clock [all_clocks]
set after [write_figures $eco_report "After the change"]

set stream [open $eco_report a]
puts $stream [format "%-28s %12s %12s" "" before after]
foreach corner $::env(CORNERS) {
  foreach figure {slew_violators worst_slew_ps setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps \
    clock_slew_ps clock_sinks_over} {
    puts $stream [format "%-28s %12.1f %12.1f" "$corner $figure" [dict get $before $corner $figure] \
      [dict get $after $corner $figure]]
  }
}
puts $stream [format "%-28s %12d" "new clock buffers" $clock_buffer_count]
puts $stream [format "%-28s %12d" "changed instances" [dict size $changed_instances]]
puts $stream [format "%-28s %12d" "rerouted nets" $rerouted]
close $stream
puts [exec tail -n [expr { 8 * [llength $::env(CORNERS)] + 4 }] $eco_report]

log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb
progress "wrote $::env(RESULTS_DIR)/5_4_eco.odb"
