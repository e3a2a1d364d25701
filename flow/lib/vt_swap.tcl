# Threshold-voltage swaps on the routed layout
#
# A cell of the ASAP7 library comes in three threshold flavours, R, L and
# SL (slowest to fastest), with one layout apart from the implant layers,
# so a swap between them keeps every wire and needs no routing. This stage
# swaps cells on the failing paths of the repaired, routed layout, timed on
# its extracted wires: faster cells on setup paths and on drivers over the
# slew limit, slower ones on hold paths. The repair stage before it edits
# cells and routes every net again, which undid the slice's setup repair
# (-10.0 ps estimated, -24.2 ps once routed, release run 023); a swap here
# is timed on the wires that the layout keeps.
#
# VT_SOURCE names the layout to start from; the result is 5_5_vt.odb.
#
# VT_PORT_SETUP_MARGIN and VT_PORT_HOLD_MARGIN (ps, 0 unless set) raise the
# targets of the paths that start at an input port or end at an output
# port, and the guard that a swap keeps on them, for a level whose ports
# flat timing reads tighter than the level's own run does (the top, in
# flow/flow.mk).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_SOURCE) 5_route.sdc
set block [ord::get_db_block]

# Parasitics of the routed wires, extracted in a session of their own, as
# in the repair stage (flow/lib/eco.tcl)
set extract_script $::env(OBJECTS_DIR)/5_5_vt_extract.tcl
set spef $::env(OBJECTS_DIR)/5_5_vt.spef
set stream [open $extract_script w]
puts $stream [list read_db $::env(RESULTS_DIR)/$::env(VT_SOURCE)]
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $stream [list write_spef $spef]
close $stream
log_cmd exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $extract_script \
  >@ stdout 2>@ stderr
file delete -force $::env(DESIGN_NAME).totCap
log_cmd read_spef $spef

# Port delays count from the mean clock arrival of the routed tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
set_propagated_clock [all_clocks]

set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
# Slack properties are in the constraints' unit, ps
set setup_target $::env(SETUP_SLACK_MARGIN)
set hold_target $::env(HOLD_SLACK_MARGIN)
set flavours {R L SL}
set port_margin(max) [expr { [info exists ::env(VT_PORT_SETUP_MARGIN)] ? $::env(VT_PORT_SETUP_MARGIN) : 0 }]
set port_margin(min) [expr { [info exists ::env(VT_PORT_HOLD_MARGIN)] ? $::env(VT_PORT_HOLD_MARGIN) : 0 }]

# Figures of a corner, in ps: setup and hold WNS and TNS, slew violators
proc figures { } {
  # Incremental timing after a swap and its undo read 966 ps of setup
  # slack lost on the slice that a full timing showed to be none, so each
  # figure, and each pass, starts from a full timing
  sta::delays_invalid
  set values [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::redirectStringBegin
    report_check_types -max_slew -violators -scenes $corner -max_count 100000
    set violators [regexp -all -line {\(VIOLATED\)$} [utl::redirectStringEnd]]
    dict set values $corner [list \
      [expr { 1e12 * [sta::worst_slack_scene $scene max] }] \
      [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] \
      [expr { 1e12 * [sta::worst_slack_scene $scene min] }] \
      [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene min] }] $violators]
  }
  return $values
}

proc print_figures { title values } {
  puts $title
  dict for {corner row} $values {
    puts [format "  %-5s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f  slew violators %d" \
      $corner {*}$row]
  }
}

# Flavour of a master and its name in another flavour: {base flavour}
proc flavour_of { master } {
  if { [regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base flavour] } {
    return [list $base $flavour]
  }
  return {}
}

# A cell that may swap: a standard cell, not marked do-not-touch. Clock
# gates and buffers of the tree are left out here, since a register's gate
# is the endpoint of its enable path: swapping one and back left the
# slice's incremental timing 966 ps off until it was timed again. Leaf
# buffers swap by their own rule below.
proc swappable { cell { clock_cells 0 } } {
  set inst [sta::sta_to_db_inst $cell]
  if { $inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] } {
    return 0
  }
  if { !$clock_cells } {
    if { [string match ICG* [get_property $cell ref_name]] } {
      return 0
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if { [get_property $pin is_clock] } {
        return 0
      }
    }
  }
  return [expr { [llength [flavour_of [get_property $cell ref_name]]] == 2 }]
}

# Swap a cell one flavour up (faster) or down (slower); the old master, or
# "" where none is left that way
proc swap_flavour { cell step } {
  set master [get_property $cell ref_name]
  lassign [flavour_of $master] base flavour
  set index [expr { [lsearch -exact $::flavours $flavour] + $step }]
  if { $index < 0 || $index >= [llength $::flavours] } {
    return ""
  }
  set name $base[lindex $::flavours $index]
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  set new [[ord::get_db] findMaster $name]
  set now [[ord::get_db] findMaster $master]
  if { $lib_cell eq "" || $new eq "NULL" || [$new getWidth] != [$now getWidth] || [$new getHeight] != [$now getHeight] } {
    return ""
  }
  replace_cell $cell $lib_cell
  return $master
}

proc restore_master { cell master } {
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
}

# Worst slack through a cell at its data pins: max for setup, min for hold.
# A register's inputs count too, since a swap changes its setup and hold
# times: a register swapped faster for setup at D must keep hold at SI.
proc cell_slack { cell side } {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 0"] {
    set slack [get_property $pin slack_$side]
    if { $slack ne "" } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

# Cells driving the stages of the worst path to a pin at a corner, from
# the endpoint back
proc path_cells { endpoint side corner } {
  set paths [find_timing_paths -path_delay $side -to $endpoint -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1]
  set cells {}
  foreach point [lreverse [get_property [lindex $paths 0] points]] {
    set pin [get_property $point pin]
    if { [sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [swappable $cell] && [lsearch -exact $cells $cell] < 0 } {
      lappend cells $cell
    }
  }
  return $cells
}

# A path that starts at an input port or ends at an output port
proc port_path { path } {
  return [expr { [sta::Pin_is_top_level_port [get_property $path startpoint]]
                 || [sta::Pin_is_top_level_port [get_property $path endpoint]] }]
}

# Endpoints failing a side at a corner, worst first: {pin slack target}.
# An endpoint fails below zero, and one whose worst path is a port path
# below the target plus the port margin; its target then includes that
# margin.
proc failing_endpoints { side corner target } {
  set margin $::port_margin($side)
  set limit [expr { $margin > 0 ? $target + $margin : 0 }]
  set rows {}
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    set slack [get_property $path slack]
    set goal $target
    if { $margin > 0 && [port_path $path] } {
      set goal [expr { $target + $margin }]
    } elseif { $slack > 0 } {
      continue
    }
    lappend rows [list [get_property $path endpoint] $slack $goal]
  }
  return [lsort -real -index 1 $rows]
}

# Clock pins' slew at a corner in ps, the worse edge
proc pin_slew { pin corner } {
  set scene [list [sta::find_scene $corner]]
  set vertex [lindex [$pin vertices] 0]
  return [expr { max([$vertex slew_scenes_string rise $scene max 0 2], \
    [$vertex slew_scenes_string fall $scene max 0 2]) }]
}

# The clock buffer that drives a register's clock pin, where it drives
# registers and the tree builder's dummy loads (clkload*) only; "" otherwise
proc leaf_buffer { cell } {
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  if { [llength $clock_pins] != 1 } {
    return ""
  }
  set net [get_nets -quiet -of_objects $clock_pins]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    return ""
  }
  set leaf [get_cells -of_objects $driver]
  if { ![string match BUF* [get_property $leaf ref_name]] || ![swappable $leaf 1] } {
    return ""
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if { ![get_property $pin is_clock] && ![string match clkload* [get_full_name [get_cells -of_objects $pin]]] } {
      return ""
    }
  }
  return $leaf
}

# What a later leaf clock changes at each register on it: the setup slack
# of the paths it launches, the hold slack of the paths it captures, and
# its clock slew at the slow corner: {register {setup hold slew}}
proc leaf_state { leaf } {
  set net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
  set state [dict create]
  foreach pin [get_pins -of_objects $net -filter "direction == input && is_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    set hold 1e9
    foreach data [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"] {
      set hold [expr { min($hold, [get_property $data slack_min]) }]
    }
    set launch 1e9
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set launch [expr { min($launch, [get_property $output slack_max]) }]
    }
    dict set state [get_full_name $cell] [list $launch $hold [pin_slew $pin $::slow]]
  }
  return $state
}

# A later leaf keeps every register at its slack or the target, and its
# clock slew within the repair stage's target of 55 ps at the slow corner
proc leaf_kept { before after } {
  dict for {name row} $after {
    lassign [dict get $before $name] setup hold slew
    lassign $row setup_now hold_now slew_now
    if { $setup_now < min($setup, $::setup_target) || $hold_now < min($hold, $::hold_target)
         || $slew_now > max($slew, 55.0) } {
      return 0
    }
  }
  return 1
}

# One pass over the failing endpoints of a side. Setup takes faster cells
# while the cell and the endpoint keep their hold slack or the target; hold
# takes slower cells while they keep their setup slack or the target. A swap
# stays only where the endpoint gains and no pin more is over its slew
# limit: in run 029 a hold swap of the sequencer's cqe_event register to a
# slower flavour left its output at 0.3487 ns against 0.32, and the slew
# pass could not undo it without losing hold. The endpoint's own register is
# a candidate too. Where setup still fails, a slower leaf buffer clocks the
# capturing register later, if every register on the leaf keeps its slack:
# the slice's ctx_ready paths end on registers clocked 50 ps before the mean
# arrival, behind cells that are all SLVT already.
proc swap_pass { side corner } {
  if { $side eq "max" } {
    set step 1
    set guard min
    set level_target $::setup_target
    set guard_target $::hold_target
  } else {
    set step -1
    set guard max
    set level_target $::hold_target
    set guard_target $::setup_target
  }
  # Port margins raise the guard too, since a swap's cell may lie on a
  # port path of the other check
  set guard_target [expr { $guard_target + $::port_margin($guard) }]
  set swaps 0
  foreach row [failing_endpoints $side $corner $level_target] {
    lassign $row endpoint - target
    # An output port that ends a failing path has no register of its own
    # (get_cells stopped the stage on one at the top, run 027)
    set register ""
    if { ![sta::Pin_is_top_level_port $endpoint] } {
      set register [get_cells -of_objects $endpoint]
    }
    set candidates [path_cells $endpoint $side $corner]
    if { $register ne "" && [swappable $register] && [lsearch -exact $candidates $register] < 0 } {
      set candidates [linsert $candidates 0 $register]
    }
    foreach cell $candidates {
      set slack [get_property $endpoint slack_$side]
      if { $slack >= $target } {
        break
      }
      set guard_before [cell_slack $cell $guard]
      set end_guard_before [get_property $endpoint slack_$guard]
      set slew_before [sta::max_slew_violation_count]
      set old [swap_flavour $cell $step]
      if { $old eq "" } {
        continue
      }
      set gained [expr { [get_property $endpoint slack_$side] - $slack }]
      if { $gained < 0.05 || [cell_slack $cell $guard] < min($guard_before, $guard_target)
           || [get_property $endpoint slack_$guard] < min($end_guard_before, $guard_target)
           || [sta::max_slew_violation_count] > $slew_before } {
        restore_master $cell $old
      } else {
        incr swaps
        lappend ::swapped [list $side [get_full_name $cell] $old [get_property $cell ref_name] $gained]
      }
    }
    if { $side ne "max" || $register eq "" || [get_property $endpoint slack_max] >= $target } {
      continue
    }
    set leaf [leaf_buffer $register]
    while { $leaf ne "" } {
      set slack [get_property $endpoint slack_max]
      set state [leaf_state $leaf]
      set old [swap_flavour $leaf -1]
      if { $old eq "" } {
        break
      }
      set gained [expr { [get_property $endpoint slack_max] - $slack }]
      if { $gained < 0.05 || ![leaf_kept $state [leaf_state $leaf]] } {
        restore_master $leaf $old
        break
      }
      incr swaps
      lappend ::swapped [list leaf [get_full_name $leaf] $old [get_property $leaf ref_name] $gained]
      if { [get_property $endpoint slack_max] >= $target } {
        break
      }
    }
  }
  return $swaps
}

# Drivers over the slew limit at a corner take faster cells while they keep
# their hold slack or the target
proc slew_pass { corner } {
  set swaps 0
  utl::redirectStringBegin
  report_check_types -max_slew -violators -scenes $corner -max_count 100000
  set text [utl::redirectStringEnd]
  set nets {}
  foreach { match name } [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $text] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" && [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if { ![swappable $cell] } {
      continue
    }
    while { 1 } {
      set guard_before [cell_slack $cell min]
      set old [swap_flavour $cell 1]
      if { $old eq "" } {
        break
      }
      if { [cell_slack $cell min] < min($guard_before, $::hold_target) } {
        restore_master $cell $old
        break
      }
      incr swaps
      lappend ::swapped [list slew [get_full_name $cell] $old [get_property $cell ref_name] 0.0]
    }
  }
  return $swaps
}

set ::swapped {}
set before [figures]
print_figures "Before the swaps" $before

for { set pass 1 } { $pass <= 8 } { incr pass } {
  set count [slew_pass $slow]
  incr count [slew_pass $fast]
  incr count [swap_pass max $slow]
  incr count [swap_pass min $fast]
  print_figures "Pass $pass: $count swaps" [figures]
  if { $count == 0 } {
    break
  }
}

set after [figures]
set report $::env(REPORTS_DIR)/5_5_vt.rpt
set stream [open $report w]
puts $stream "Threshold-voltage swaps on [file tail $::env(VT_SOURCE)], timed on its extracted wires"
puts $stream ""
puts $stream [format "%-8s %-12s %10s %10s %10s %10s %6s" corner "" setup_wns setup_tns hold_wns hold_tns slew]
foreach corner $::env(CORNERS) {
  puts $stream [format "%-8s %-12s %10.1f %10.1f %10.1f %10.1f %6d" $corner before {*}[dict get $before $corner]]
  puts $stream [format "%-8s %-12s %10.1f %10.1f %10.1f %10.1f %6d" $corner after {*}[dict get $after $corner]]
}
puts $stream ""
puts $stream "[llength $::swapped] swaps (check, instance, from, to, gain at the endpoint in ps)"
foreach row $::swapped {
  puts $stream [format "  %-5s %s %s -> %s %.2f" {*}$row]
}
close $stream
puts [exec head -n 12 $report]

# A swap keeps the cell's outline and pins, so the layout needs no other
# change. Fillers and wires stay as they are.
log_cmd write_db $::env(RESULTS_DIR)/5_5_vt.odb
