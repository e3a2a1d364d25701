# Hold repair on the final layout of a partition
#
# The last stage before the final report. It times the routed layout as
# sign-off does, one corner and one mode a session on the extracted wires
# (flow/lib/hold_timing.tcl), and mends each hold endpoint under
# HOLD_ECO_TARGET ps at the fast corner in either mode. The flow's own
# sessions load both corners, and there the port delays count from the
# register nearest the mean at both, which is not the one that sign-off
# takes at either.
#
# An endpoint's path first gets slower threshold flavours (SL to L to R),
# from the endpoint back, which keep every wire, then smaller drives of
# the same cells, on the same origin. Where that is not enough,
# a delay cell goes on the path at the cell input with the most setup
# slack, and is the fastest cell that reaches the target without taking
# that slack under HOLD_ECO_SETUP_FLOOR ps at the slow corner, or
# HOLD_ECO_PORT_SETUP_FLOOR ps where the pin's worst setup path starts at
# an input port that matches no pattern of HOLD_ECO_TIGHT_PORTS, or else
# the one that gains the most within it. An endpoint still expected to
# miss hold after that gets another drive or flavour of its own register,
# where one with a shorter hold time keeps the setup floor, each variant
# measured one corner a figure on estimated wires (register_figures).
# Setup is sign-off's figure at the slow corner plus the change that this
# session measures; a swap's other
# inputs keep this session's own figure over the floor, and a swap puts
# no pin more over its slew limit. The new cells are placed among locked
# cells and only their nets are routed again. The stage repeats for
# HOLD_ECO_ROUNDS rounds at most, each timed again from the new layout's
# extracted wires, and reports every round's sign-off figures in
# 5_6_hold.rpt.
#
# Paths from the input ports that match a pattern of HOLD_ECO_MARGIN_PORTS
# take HOLD_ECO_PORT_MARGIN ps over the target, for a level whose ports
# flat timing reads tighter than the level's own run (the sequencer, in
# flow/flow.mk).
#
# HOLD_SOURCE names the layout to start from; the result is 5_6_hold.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_SOURCE) 5_route.sdc
source_env_var_if_exists FASTROUTE_TCL
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

foreach name {HOLD_ECO_TARGET HOLD_ECO_SETUP_FLOOR HOLD_ECO_ROUNDS} {
  if { ![env_var_exists_and_non_empty $name] } {
    utl::error FLW 960 "$name is not set."
  }
}
set target $::env(HOLD_ECO_TARGET)
set setup_floor $::env(HOLD_ECO_SETUP_FLOOR)
set port_setup_floor [expr { [env_var_exists_and_non_empty HOLD_ECO_PORT_SETUP_FLOOR] ?
  $::env(HOLD_ECO_PORT_SETUP_FLOOR) : $setup_floor }]
set tight_ports [expr { [info exists ::env(HOLD_ECO_TIGHT_PORTS)] ? $::env(HOLD_ECO_TIGHT_PORTS) : "" }]
set port_margin [expr { [env_var_exists_and_non_empty HOLD_ECO_PORT_MARGIN] ? $::env(HOLD_ECO_PORT_MARGIN) : 0 }]
set margin_ports [expr { [info exists ::env(HOLD_ECO_MARGIN_PORTS)] ? $::env(HOLD_ECO_MARGIN_PORTS) : "" }]
foreach pattern $margin_ports {
  if { [llength [get_ports -quiet $pattern]] == 0 } {
    utl::error FLW 973 "No input port matches $pattern of HOLD_ECO_MARGIN_PORTS."
  }
}

# The hold target of a path from its startpoint
proc path_target { start } {
  foreach pattern $::margin_ports {
    if { [string match $pattern $start] } {
      return [expr { $::target + $::port_margin }]
    }
  }
  return $::target
}

# The repair stage's procedures for extraction, the layout record and
# routing (flow/lib/eco.tcl), defined here without running that stage
proc source_procs { file names } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set found {}
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if { ![info complete $command] } {
      continue
    }
    if { [regexp {^\s*proc\s+(\S+)} $command -> name] && $name in $names } {
      uplevel #0 $command
      lappend found $name
    }
    set command ""
  }
  foreach name $names {
    if { $name ni $found } {
      utl::error FLW 961 "No procedure $name in $file."
    }
  }
}
source_procs $::env(FLOW_LIB)/eco.tcl {progress extract_routed_wires instance_places net_pins \
  pin_location estimate_cell_nets nets_on_pin_layers_over drop_routed_guides hold_routed_wires}
set ::eco_start [clock seconds]

# Sign-off's timing of a layout: fast corner in both modes for hold, then
# the slow corner in the functional mode for setup at the pins on those
# hold paths. Returns {hold {endpoint {slack pins target}} setup {pin
# slack} worst {corner_mode {setup hold}}}.
set func_sdc $::env(CQE_SDC)
set shift_sdc [regsub {\.func\.sdc$} $func_sdc .shift.sdc]
if { $shift_sdc eq $func_sdc || ![file exists $shift_sdc] } {
  utl::error FLW 962 "No shift-mode constraints beside $func_sdc."
}
proc run_sessions { odb spef sessions } {
  set script $::env(OBJECTS_DIR)/5_6_hold_sessions.sh
  set stream [open $script w]
  puts $stream "status=0\npids="
  foreach session $sessions {
    lassign $session name libs sdc limit pins
    set out $::env(OBJECTS_DIR)/5_6_hold_$name.txt
    file delete -force $out
    set command [list env -u CQE_LAYOUT_FLOW HOLD_TIMING_ODB=$odb HOLD_TIMING_SPEF=$spef \
      HOLD_TIMING_LIBS=$libs HOLD_TIMING_SDC=$sdc HOLD_TIMING_OUT=$out HOLD_TIMING_LIMIT=$limit \
      HOLD_TIMING_LIBDIR=$::env(OBJECTS_DIR)/lib HOLD_TIMING_PINS=$pins \
      $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $::env(FLOW_LIB)/hold_timing.tcl]
    puts $stream "[join [lmap word $command { format '%s' $word }]] > $::env(LOG_DIR)/5_6_hold_$name.log 2>&1 &\npids=\"\$pids \$!\""
  }
  puts $stream "for pid in \$pids; do wait \$pid || status=1; done"
  puts $stream "exit \$status"
  close $stream
  if { [catch { exec sh $script } message] } {
    utl::error FLW 963 "A timing session failed ($message); see $::env(LOG_DIR)/5_6_hold_*.log."
  }
  set tables [dict create]
  foreach session $sessions {
    set name [lindex $session 0]
    set file $::env(OBJECTS_DIR)/5_6_hold_$name.txt
    if { ![file exists $file] } {
      utl::error FLW 964 "The timing session $name wrote no table."
    }
    set stream [open $file]
    set rows [split [string trim [read $stream]] "\n"]
    close $stream
    dict set tables $name $rows
  }
  return $tables
}

proc signoff_timing { odb spef round } {
  set fast $::env(FAST_LIB_FILES)
  set slow $::env(SLOW_LIB_FILES)
  set tables [run_sessions $odb $spef [list \
    [list fast_func_$round $fast $::func_sdc [expr { $::target + $::port_margin }] ""] \
    [list fast_shift_$round $fast $::shift_sdc [expr { $::target + $::port_margin }] ""]]]
  set hold [dict create]
  set worst [dict create]
  foreach mode {func shift} {
    foreach row [dict get $tables fast_${mode}_$round] {
      switch -- [lindex $row 0] {
        hold {
          lassign $row - endpoint slack start
          set path_target [path_target $start]
          if { $slack >= $path_target } {
            continue
          }
          if { ![dict exists $hold $endpoint] || $slack < [lindex [dict get $hold $endpoint] 0] } {
            dict set hold $endpoint [list $slack [lrange $row 4 end] $path_target]
          }
        }
        worst {
          dict set worst fast_$mode [lindex $row 1] [lindex $row 2]
        }
        reference {
          puts "Sign-off reference at the fast corner, $mode: [lrange $row 1 end]"
        }
        default {
          utl::error FLW 965 "Unparsed line in the $mode table: $row"
        }
      }
    }
  }
  # Setup of every pin on those hold paths, at the slow corner
  set pins {}
  dict for {endpoint entry} $hold {
    lappend pins {*}[lindex $entry 1]
  }
  set pins_file $::env(OBJECTS_DIR)/5_6_hold_pins_$round.txt
  set stream [open $pins_file w]
  puts $stream [join [lsort -unique $pins] "\n"]
  close $stream
  set tables [run_sessions $odb $spef [list [list slow_func_$round $slow $::func_sdc -1e6 $pins_file]]]
  set setup [dict create]
  foreach row [dict get $tables slow_func_$round] {
    switch -- [lindex $row 0] {
      setup {
        dict set setup [lindex $row 1] [lrange $row 2 3]
      }
      worst {
        dict set worst slow_func [lindex $row 1] [lindex $row 2]
      }
      hold - reference {
      }
      default {
        utl::error FLW 966 "Unparsed line in the setup table: $row"
      }
    }
  }
  foreach pin [lsort -unique $pins] {
    if { ![dict exists $setup $pin] } {
      utl::error FLW 967 "No setup slack for $pin."
    }
  }
  return [dict create hold $hold setup $setup worst $worst]
}

# The report: sign-off's figures of each round
set report $::env(REPORTS_DIR)/5_6_hold.rpt
set stream [open $report w]
puts $stream "Hold cells on the final layout: target $target ps at the fast corner ($port_margin ps more from\
  [expr { $margin_ports eq "" ? "no port" : $margin_ports }]), setup floor $setup_floor ps at the slow corner\
  ($port_setup_floor ps on a pin whose worst setup path starts at a port but $tight_ports)"
puts $stream [format "%-6s %10s %10s %10s %8s %8s %6s %6s" round setup_ss hold_func hold_shift "<0" "<target" cells swaps]
close $stream
proc report_round { round timing cells swaps } {
  set under 0
  set failing 0
  dict for {endpoint entry} [dict get $timing hold] {
    incr under
    if { [lindex $entry 0] < 0 } {
      incr failing
    }
  }
  set worst [dict get $timing worst]
  set line [format "%-6s %10.2f %10.2f %10.2f %8d %8d %6s %6s" $round [dict get $worst slow_func setup] \
    [dict get $worst fast_func hold] [dict get $worst fast_shift hold] $failing $under $cells $swaps]
  set stream [open $::report a]
  puts $stream $line
  close $stream
  puts "Hold round $round: $line"
}

# This session's hold slack of the worst path from a pin to an endpoint
proc path_hold { through endpoint } {
  set ends [find_timing_paths -path_delay min -through [get_pins $through] -to [get_pins $endpoint] \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    utl::error FLW 974 "No hold path through $through to $endpoint."
  }
  return [get_property [lindex $ends 0] slack]
}

# Sign-off's hold slack of an endpoint as expected after this round's
# changes so far, and the setup slack of a pin on a hold path
proc hold_now { endpoint } {
  lassign [dict get $::hold_base $endpoint] signoff through base
  return [expr { $signoff + [path_hold $through $endpoint] - $base }]
}
proc setup_now { pin } {
  lassign [dict get $::setup_base $pin] signoff base
  return [expr { $signoff + [get_property [get_pins $pin] slack_max] - $base }]
}
proc setup_floor_of { pin } {
  return [lindex [dict get $::setup_base $pin] 2]
}

# How far the endpoints of a group are from their targets, the furthest
proc group_short { endpoints } {
  return [tcl::mathfunc::min {*}[lmap endpoint $endpoints {
    expr { [hold_now $endpoint] - [lindex [dict get $::hold $endpoint] 2] } }]]
}

# Where to put a cell for an endpoint: the input on its worst hold path
# with the most setup slack, the endpoint unless an upstream pin has over
# 1 ps more. A pin shared by paths gets one cell.
proc insert_pin { entry } {
  set pins [lindex $entry 1]
  set best [lindex $pins end]
  set best_setup [setup_now $best]
  foreach pin [lreverse [lrange $pins 0 end-1]] {
    set pin_setup [setup_now $pin]
    if { $pin_setup > $best_setup + 1.0 } {
      set best $pin
      set best_setup $pin_setup
    }
  }
  return $best
}

# Whether a cell may be used: no pattern of DONT_USE_CELLS matches it
proc usable { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 0
    }
  }
  return 1
}

# A cell's next flavour in a direction, {SL L L R} slower or {R L L SL}
# faster, or "" where there is none or it is not to be used
proc next_flavour { master steps } {
  if { ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour] || ![dict exists $steps $flavour] } {
    return ""
  }
  set next ${base}_ASAP7_75t_[dict get $steps $flavour]
  return [expr { [usable $next] ? $next : "" }]
}
proc slower_master { master } {
  return [next_flavour $master {SL L L R}]
}
proc faster_master { master } {
  return [next_flavour $master {R L L SL}]
}

# Swap the cell whose input is the pin to its next slower flavour, and
# keep the swap if the endpoint's hold gains, no pin of the cell falls
# under the setup floor (sign-off's figure on the hold path, this
# session's elsewhere) and no pin more is over its slew limit. Returns
# whether the swap was kept.
proc swap_slower { pin endpoint } {
  set inst [get_cells -of_objects [get_pins $pin]]
  set master [get_property $inst ref_name]
  set slower [slower_master $master]
  if { $slower eq "" } {
    return 0
  }
  set hold_before [hold_now $endpoint]
  set slew_before [sta::max_slew_violation_count]
  replace_cell $inst [lindex [get_lib_cells */$slower] 0]
  set kept [expr { [hold_now $endpoint] > $hold_before + 0.1 && [sta::max_slew_violation_count] <= $slew_before }]
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if { !$kept } {
      break
    }
    set name [get_full_name $input]
    if { [dict exists $::setup_base $name] } {
      set slack [setup_now $name]
      set floor [setup_floor_of $name]
    } else {
      set slack [get_property $input slack_max]
      set floor $::setup_floor
    }
    set kept [expr { ![string is double -strict $slack] || $slack >= $floor }]
  }
  if { !$kept } {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    return 0
  }
  puts [format "  %s: %s to %s, hold %.1f to %.1f ps at %s" [get_full_name $inst] $master $slower \
    $hold_before [hold_now $endpoint] $endpoint]
  return 1
}

# A cell's next smaller drive of the same function and flavour: the widest
# master narrower than it, with the same pin names, or "" where there is
# none or it is not to be used
proc smaller_master { master } {
  if { ![regexp {^(.+)x[0-9]+f?_ASAP7_75t_(SL|L|R)$} $master -> base flavour] } {
    return ""
  }
  set db [ord::get_db]
  set current [$db findMaster $master]
  set terms [lsort [lmap term [$current getMTerms] { $term getName }]]
  set best ""
  set best_width 0
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    set name [get_property $lib_cell name]
    if { ![regexp {^(.+)x[0-9]+f?_ASAP7_75t_(SL|L|R)$} $name -> other_base other_flavour]
         || $other_base ne $base || $other_flavour ne $flavour } {
      continue
    }
    set skip [expr { ![usable $name] }]
    set candidate [$db findMaster $name]
    if { $skip || $candidate eq "NULL" } {
      continue
    }
    set width [$candidate getWidth]
    if { $width >= [$current getWidth] || $width <= $best_width
         || [lsort [lmap term [$candidate getMTerms] { $term getName }]] ne $terms } {
      continue
    }
    set best $name
    set best_width $width
  }
  return $best
}

# Resize the cell whose input is the pin to its next smaller drive, on the
# same origin, and keep it if the endpoint's hold gains, no input of the
# cell falls under the setup floor and no pin more is over its slew or
# capacitance limit. The narrower cell stays inside its old place; its
# pins move, so its nets are routed again. Returns whether it was kept.
proc resize_smaller { pin endpoint } {
  set inst [get_cells -of_objects [get_pins $pin]]
  set master [get_property $inst ref_name]
  set smaller [smaller_master $master]
  if { $smaller eq "" } {
    return 0
  }
  set hold_before [hold_now $endpoint]
  set slew_before [sta::max_slew_violation_count]
  set cap_before [sta::max_capacitance_violation_count]
  replace_cell $inst [lindex [get_lib_cells */$smaller] 0]
  set kept [expr { [hold_now $endpoint] > $hold_before + 0.1 && [sta::max_slew_violation_count] <= $slew_before
                   && [sta::max_capacitance_violation_count] <= $cap_before }]
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if { !$kept } {
      break
    }
    set name [get_full_name $input]
    if { [dict exists $::setup_base $name] } {
      set slack [setup_now $name]
      set floor [setup_floor_of $name]
    } else {
      set slack [get_property $input slack_max]
      set floor $::setup_floor
    }
    set kept [expr { ![string is double -strict $slack] || $slack >= $floor }]
  }
  if { !$kept } {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    return 0
  }
  dict set ::resized [[sta::sta_to_db_inst $inst] getName] 1
  puts [format "  %s: %s to %s, hold %.1f to %.1f ps at %s" [get_full_name $inst] $master $smaller \
    $hold_before [hold_now $endpoint] $endpoint]
  return 1
}

# The other drives and flavours of a register's cell: the same family
# (SDFH or DFFHQN) with the same pin names, none that is not to be used
proc register_variants { master } {
  if { ![regexp {^(SDFH|DFFHQN)x[0-9]+_ASAP7_75t_(SL|L|R)$} $master -> family] } {
    return {}
  }
  set db [ord::get_db]
  set terms [lsort [lmap term [[$db findMaster $master] getMTerms] { $term getName }]]
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_*] {
    set name [get_property $lib_cell name]
    if { $name eq $master || ![regexp "^${family}x\[0-9\]+_ASAP7_75t_(SL|L|R)\$" $name] } {
      continue
    }
    set skip [expr { ![usable $name] }]
    set candidate [$db findMaster $name]
    if { $skip || $candidate eq "NULL"
         || [lsort [lmap term [$candidate getMTerms] { $term getName }]] ne $terms } {
      continue
    }
    lappend found $name
  }
  return [lsort -unique $found]
}

# This session's worst hold slack through a pin to any endpoint but one
proc other_hold { pin endpoint } {
  set worst 1e6
  foreach path [find_timing_paths -path_delay min -through [get_pins $pin] -group_path_count 3 \
                  -endpoint_path_count 1] {
    if { [get_full_name [get_property $path endpoint]] ne $endpoint } {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  return $worst
}

# The register step's figures of an endpoint, one corner a figure as
# sign-off takes them: the hold slack of its worst path through its first
# cell input at the fast corner, and its worst setup slack at the slow
# corner (a large one where no setup path ends there). Every figure of the
# step is taken with the cells of the endpoint's path and its register on
# wires estimated from the placement, and each changed cell's nets are
# estimated again, so that a change's effect is the difference between
# figures on like wires. Measured instead with both corners taken
# together, against the extracted wires, the variants of the register at
# the slice's forward_slot[3] read hold of -8.9 to -15 ps, where one-corner
# timing read +3.3 ps for its 4-drive L variant (run 034).
set slow_corner_name [lindex $::env(CORNERS) 0]
set fast_corner_name [lindex $::env(CORNERS) end]
foreach name [list $slow_corner_name $fast_corner_name] {
  if { [sta::find_scene $name] eq "NULL" } {
    utl::error FLW 981 "No corner $name in this session."
  }
}
proc register_figures { endpoint } {
  set through [lindex [dict get $::hold_base $endpoint] 1]
  set paths [find_timing_paths -path_delay min -through [get_pins $through] -to [get_pins $endpoint] \
    -corner $::fast_corner_name -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 982 "No hold path through $through to $endpoint at the $::fast_corner_name corner."
  }
  set hold [get_property [lindex $paths 0] slack]
  set setup 1e6
  set paths [find_timing_paths -path_delay max -to [get_pins $endpoint] -corner $::slow_corner_name \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] } {
    set setup [get_property [lindex $paths 0] slack]
  }
  return [list $hold $setup]
}

# An endpoint's expected hold and setup in the register step: the round's
# expected figures before the step, plus the change of register_figures
# since then
proc register_now { endpoint } {
  lassign [dict get $::register_ref $endpoint] hold_expected setup_expected hold_start setup_start
  lassign [register_figures $endpoint] hold setup
  return [list [expr { $hold_expected + $hold - $hold_start }] [expr { $setup_expected + $setup - $setup_start }]]
}

# Back to the extracted wires, with the round's delay cells estimated
proc read_round_wires {} {
  log_cmd estimate_parasitics -placement
  log_cmd read_spef $::spef
  estimate_cell_nets $::kept
}

# Give back setup at an endpoint by faster flavours on its hold path, from
# the endpoint back, while its hold stays met and no other hold path
# through a swapped cell falls under the target or its slack before.
# Figures as in register_now. Returns the swaps made, {instance master
# faster}.
proc faster_upstream { endpoint pins } {
  set swaps {}
  foreach pin [lreverse $pins] {
    while { [lindex [register_now $endpoint] 1] < [setup_floor_of $endpoint] } {
      set inst [get_cells -of_objects [get_pins $pin]]
      set master [get_property $inst ref_name]
      set faster [faster_master $master]
      if { $faster eq "" } {
        break
      }
      set setup_before [lindex [register_now $endpoint] 1]
      set outputs [get_pins -of_objects $inst -filter "direction == output"]
      set others [lmap output $outputs { other_hold $output $endpoint }]
      replace_cell $inst [lindex [get_lib_cells */$faster] 0]
      estimate_cell_nets [list $inst]
      lassign [register_now $endpoint] hold setup
      set kept [expr { $setup > $setup_before + 0.1 && $hold >= 0 }]
      foreach output $outputs old $others {
        if { $kept } {
          set kept [expr { [other_hold $output $endpoint] >= min($::target, $old) }]
        }
      }
      if { !$kept } {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        estimate_cell_nets [list $inst]
        break
      }
      lappend swaps [list $inst $master $faster]
    }
  }
  return $swaps
}

# Put the endpoint's own register in the variant of its cell that gains
# the most hold, where its inputs keep the setup floor (or their slack
# before, where that was under it), its outputs lose neither setup under
# the floor nor hold under the target, and no pin more is over its slew
# or capacitance limit. Where the variant takes the endpoint's own setup
# under its floor, faster flavours on its hold path may give it back
# (faster_upstream). A flop's hold time is its own, not the path's: at
# the slice's input ports the setup at SS leaves no room for a delay
# cell, while the 4-drive SDFH in the L flavour takes about 6 ps less
# hold at FF than the 1-drive one and no more setup at SS (the Liberty
# tables' middle entries). Figures as in register_now; each variant's are
# logged. A wider cell is placed again by the legalization after the
# round; its nets are routed again. Returns the number of cells changed.
proc swap_register { endpoint } {
  set pin [get_pins $endpoint]
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  set variants [register_variants $master]
  if { [llength $variants] == 0 } {
    return 0
  }
  set path_pins [lrange [lindex [dict get $::hold $endpoint] 1] 0 end-1]
  set hold_before [hold_now $endpoint]
  set setup_start [setup_now $endpoint]
  set path_cells [list $inst]
  foreach path_pin $path_pins {
    lappend path_cells [get_cells -of_objects [get_pins $path_pin]]
  }
  estimate_cell_nets $path_cells
  dict set ::register_ref $endpoint [list $hold_before $setup_start {*}[register_figures $endpoint]]
  set slew_before [sta::max_slew_violation_count]
  set cap_before [sta::max_capacitance_violation_count]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set before [dict create]
  foreach input $inputs {
    set name [get_full_name $input]
    if { ![get_property $input is_clock] && ![dict exists $::setup_base $name] } {
      dict set before $name [get_property $input slack_max]
    }
  }
  foreach output $outputs {
    dict set before [get_full_name $output] [list [get_property $output slack_max] [get_property $output slack_min]]
  }
  puts [format "  %s: %s, hold %.1f ps, setup %.1f ps (expected)" [get_full_name $inst] $master $hold_before \
    $setup_start]
  set best ""
  set best_hold [expr { $hold_before + 0.1 }]
  set best_setup $setup_start
  set best_swaps {}
  foreach variant $variants {
    replace_cell $inst [lindex [get_lib_cells */$variant] 0]
    estimate_cell_nets [list $inst]
    lassign [register_now $endpoint] hold setup
    set kept [expr { $hold > $best_hold && [sta::max_slew_violation_count] <= $slew_before
                     && [sta::max_capacitance_violation_count] <= $cap_before }]
    foreach input $inputs {
      set name [get_full_name $input]
      if { !$kept || [get_property $input is_clock] || [dict exists $::setup_base $name] } {
        continue
      }
      set slack [get_property $input slack_max]
      set old [dict get $before $name]
      set floor [expr { [string is double -strict $old] ? min($::setup_floor, $old) : $::setup_floor }]
      set kept [expr { ![string is double -strict $slack] || $slack >= $floor }]
    }
    foreach output $outputs {
      if { !$kept } {
        break
      }
      lassign [dict get $before [get_full_name $output]] old_setup old_hold
      set slack [get_property $output slack_max]
      if { [string is double -strict $slack] && [string is double -strict $old_setup] } {
        set kept [expr { $slack >= min($::setup_floor, $old_setup) }]
      }
      set slack [get_property $output slack_min]
      if { $kept && [string is double -strict $slack] && [string is double -strict $old_hold] } {
        set kept [expr { $slack >= min($::target, $old_hold) }]
      }
    }
    set swaps {}
    if { $kept && $setup < [setup_floor_of $endpoint] } {
      set swaps [faster_upstream $endpoint $path_pins]
      lassign [register_now $endpoint] hold setup
      set kept [expr { $setup >= [setup_floor_of $endpoint] && $hold > $best_hold }]
    }
    puts [format "    %s: hold %.1f ps, setup %.1f ps (expected) with %d faster cells on the path; %s" $variant \
      $hold $setup [llength $swaps] [expr { $kept ? "best so far" : "not taken" }]]
    if { $kept } {
      set best $variant
      set best_hold $hold
      set best_setup $setup
      set best_swaps $swaps
    }
    foreach swap [lreverse $swaps] {
      lassign $swap cell old new
      replace_cell $cell [lindex [get_lib_cells */$old] 0]
      estimate_cell_nets [list $cell]
    }
  }
  replace_cell $inst [lindex [get_lib_cells */[expr { $best eq "" ? $master : $best }]] 0]
  foreach swap $best_swaps {
    lassign $swap cell old new
    replace_cell $cell [lindex [get_lib_cells */$new] 0]
    puts [format "  %s: %s to %s, for setup at %s" [get_full_name $cell] $old $new $endpoint]
  }
  read_round_wires
  if { $best eq "" } {
    return 0
  }
  set db [ord::get_db]
  set name [[sta::sta_to_db_inst $inst] getName]
  # Another flavour of the same drive keeps its pins' shapes and wires
  set width [[$db findMaster $best] getWidth]
  set old_width [[$db findMaster $master] getWidth]
  if { $width > $old_width } {
    dict set ::widened $name 1
  }
  if { $width != $old_width } {
    dict set ::resized $name 1
  }
  puts [format "  %s: %s to %s, hold %.1f to %.1f ps at %s, setup %.1f ps (expected)" [get_full_name $inst] $master \
    $best $hold_before $best_hold $endpoint $best_setup]
  return [expr { 1 + [llength $best_swaps] }]
}

set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -verbose 1 -drc_report_iter_step 5
set drc_report $::env(REPORTS_DIR)/5_6_hold_drc.rpt
set route_args [concat [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/5_6_hold_maze.log] $route_args]

# Route in detail. Where the router finds no access to a pin (DRT-1231),
# which it met at flops far from every change in run 031, the call has
# already taken the wires off every net of the layout in this session, and
# a retry here routed the whole level again (slice setup +1.1 to -23.0
# ps). So the pins go to HOLD_ECO_ACCESS_FILE and the stage stops; flow.mk
# runs it again from its source, and each round then routes the nets of
# every instance in that file again from scratch.
proc route_hold { arguments } {
  hold_routed_wires FIXED
  utl::teeStringBegin
  set failed [catch { log_cmd detailed_route {*}$arguments } message]
  set text "[utl::teeStringEnd]\n$message"
  if { $failed } {
    set pins [lsort -unique [lmap {match name} [regexp -all -inline {Pin (\S+) does not have access point} $text] { set name }]]
    if { ![string match *DRT-1231* $text] || [llength $pins] == 0 } {
      error $message
    }
    set stream [open $::env(HOLD_ECO_ACCESS_FILE) a]
    foreach name $pins {
      puts $stream $name
    }
    close $stream
    utl::error FLW 974 "No router access to [join $pins {, }]; listed in $::env(HOLD_ECO_ACCESS_FILE) for the next run of this stage."
  }
  hold_routed_wires ROUTED
}

# The instances whose nets are routed again in every round, from the pins
# that the router found no access to in an earlier run of this stage
if { ![env_var_exists_and_non_empty HOLD_ECO_ACCESS_FILE] } {
  utl::error FLW 975 "HOLD_ECO_ACCESS_FILE is not set."
}
set access_insts {}
if { [file exists $::env(HOLD_ECO_ACCESS_FILE)] } {
  set stream [open $::env(HOLD_ECO_ACCESS_FILE)]
  foreach name [split [string trim [read $stream]] "\n"] {
    if { $name eq "" } {
      continue
    }
    # As the router writes it, with escaped brackets, as the database
    # names the instance
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" } {
      # The list stays from runs of the stage on an earlier layout
      puts "No pin $name in this layout, listed in $::env(HOLD_ECO_ACCESS_FILE) by an earlier run"
      continue
    }
    lappend access_insts [$iterm getInst]
  }
  close $stream
  puts "Routing again the nets of [llength $access_insts] instances without router access in an earlier run"
}

set odb $::env(RESULTS_DIR)/$::env(HOLD_SOURCE)
set total_cells 0
set total_swaps 0
set cell_count 0
for { set round 1 } { 1 } { incr round } {
  # Sign-off's timing of the layout as it stands
  set spef $::env(OBJECTS_DIR)/5_6_hold_$round.spef
  extract_routed_wires $odb $spef
  set timing [signoff_timing $odb $spef $round]
  report_round $round $timing [expr { $round == 1 ? "-" : $total_cells }] [expr { $round == 1 ? "-" : $total_swaps }]
  progress "timed round $round as sign-off does"
  set ::hold [dict get $timing hold]
  set hold $::hold
  set setup [dict get $timing setup]
  if { [dict size $hold] == 0 || $round > $::env(HOLD_ECO_ROUNDS) } {
    break
  }

  # This session's timing on the same wires, with the flow's constraints.
  # The fillers go first: taken out after the wires are read, they left
  # the estimator in a state where no cell could be put in (EST-0104).
  # Placement estimates go in before the extracted wires, so that the nets
  # edited here are estimated and all others keep their extracted values.
  remove_fillers
  log_cmd estimate_parasitics -placement
  log_cmd read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(CQE_SDC)
  set_propagated_clock [all_clocks]

  # This session's figures at the start of the round, against which the
  # changes below are measured: the hold slack of each endpoint's path
  # through its first cell input, and the setup slack of every pin on the
  # hold paths. A change's effect is this session's difference, added to
  # sign-off's figure.
  set ::hold_base [dict create]
  set ::setup_base [dict create]
  dict for {endpoint entry} $hold {
    set through [lindex $entry 1 0]
    dict set ::hold_base $endpoint [list [lindex $entry 0] $through [path_hold $through $endpoint]]
    foreach pin [lindex $entry 1] {
      if { ![dict exists $::setup_base $pin] } {
        lassign [dict get $setup $pin] slack port
        set floor $::setup_floor
        if { $port ne "" } {
          set floor $::port_setup_floor
          foreach pattern $::tight_ports {
            if { [string match $pattern $port] } {
              set floor $::setup_floor
            }
          }
        }
        dict set ::setup_base $pin [list $slack [get_property [get_pins $pin] slack_max] $floor]
      }
    }
  }

  # Slower flavours on each endpoint's hold path first, the worst endpoint
  # first and from the endpoint back, where they keep the setup floor
  set swaps 0
  set order [lsort -real -index 1 [lmap endpoint [dict keys $hold] {
    list $endpoint [expr { [hold_now $endpoint] - [lindex [dict get $hold $endpoint] 2] }] }]]
  foreach item $order {
    set endpoint [lindex $item 0]
    set endpoint_target [lindex [dict get $hold $endpoint] 2]
    foreach pin [lreverse [lrange [lindex [dict get $hold $endpoint] 1] 0 end-1]] {
      while { [hold_now $endpoint] < $endpoint_target && [swap_slower $pin $endpoint] } {
        incr swaps
      }
    }
  }
  # Then smaller drives on the paths still short, a finer step than a
  # delay cell (a BUFx2 in SL took 19.7 ps at SS for 9 ps at FF on the
  # slice of run 030)
  set ::resized [dict create]
  foreach item $order {
    set endpoint [lindex $item 0]
    set endpoint_target [lindex [dict get $hold $endpoint] 2]
    foreach pin [lreverse [lrange [lindex [dict get $hold $endpoint] 1] 0 end-1]] {
      while { [hold_now $endpoint] < $endpoint_target && [resize_smaller $pin $endpoint] } {
        incr swaps
      }
    }
  }
  progress "made $swaps swaps to slower flavours or smaller drives ([dict size $::resized] cells resized) in round $round"
  # A swap, like taking the fillers out, leaves the estimator in a state
  # where no cell can be put in (EST-0104): read the wires again. A swap
  # tried and taken back does so too (the slice's second round in run 032
  # kept none and stopped at its first delay cell), so read them always.
  log_cmd estimate_parasitics -placement
  log_cmd read_spef $spef

  # Group the endpoints still short by the pin that takes their cell
  set groups [dict create]
  dict for {endpoint entry} $hold {
    if { [hold_now $endpoint] < [lindex $entry 2] } {
      dict lappend groups [insert_pin $entry] $endpoint
    }
  }

  # Record the layout and put a cell at each pin
  set places_before [instance_places]
  set pins_before [net_pins]
  log_cmd global_route -start_incremental
  set pending [dict create]
  dict for {name endpoints} $groups {
    set pin [get_pins $name]
    set pin_setup [setup_now $name]
    if { $pin_setup - [setup_floor_of $name] < 1.0 } {
      puts [format "  %s: no cell, setup %.1f ps at the slow corner; hold %s" $name $pin_setup \
        [join [lmap endpoint $endpoints { format "%.1f ps at %s" [hold_now $endpoint] $endpoint }] ", "]]
      continue
    }
    set short [group_short $endpoints]
    lassign [pin_location $pin] x y
    if { [catch { insert_buffer -load_pins [list $pin] \
           -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
           -buffer_cell [lindex [get_lib_cells */[lindex $delay_cells 0]] 0] \
           -buffer_name hold_final_${round}_$cell_count } cell] } {
      utl::error FLW 972 "No delay cell at $name: $cell"
    }
    dict set pending $name [dict create endpoints $endpoints cell $cell best "" \
      hold_before $short best_short $short]
    incr cell_count
  }

  # Try the cells from the fastest, all pins at once
  set settled [dict create]
  foreach master $delay_cells {
    if { [dict size $pending] == 0 } {
      break
    }
    set cells {}
    dict for {name state} $pending {
      replace_cell [dict get $state cell] [lindex [get_lib_cells */$master] 0]
      lappend cells [dict get $state cell]
    }
    estimate_cell_nets $cells
    dict for {name state} $pending {
      set done [expr { [setup_now $name] < [setup_floor_of $name] }]
      if { !$done } {
        set short [group_short [dict get $state endpoints]]
        if { $short > [dict get $state best_short] } {
          dict set state best $master
          dict set state best_short $short
          dict set state best_setup [setup_now $name]
        }
        set done [expr { $short >= 0 }]
      }
      if { $done } {
        dict set settled $name $state
        dict unset pending $name
      } else {
        dict set pending $name $state
      }
    }
  }
  set settled [dict merge $settled $pending]

  # Keep the best cell of each, or none
  set kept {}
  dict for {name state} $settled {
    if { [dict get $state best] eq "" } {
      # remove_buffers with no cell named takes out every buffer
      if { [llength [dict get $state cell]] != 1 } {
        utl::error FLW 971 "No delay cell recorded at $name."
      }
      remove_buffers [list [dict get $state cell]]
      incr cell_count -1
      puts [format "  %s: no cell within the setup floor, %.1f ps short of the target" $name \
        [expr { -[dict get $state hold_before] }]]
    } else {
      replace_cell [dict get $state cell] [lindex [get_lib_cells */[dict get $state best]] 0]
      lappend kept [dict get $state cell]
      puts [format "  %s: %s, %.1f to %.1f ps from the target, setup %.1f ps (expected) at %s" $name \
        [dict get $state best] [dict get $state hold_before] [dict get $state best_short] \
        [dict get $state best_setup] [join [dict get $state endpoints] ", "]]
    }
  }
  estimate_cell_nets $kept

  # Then the register at the end of each path still expected to miss hold.
  # Only there: a register that changes its drive changes the load on its
  # clock leaf, and the sign-off reference, the register nearest the mean
  # arrival, can move with it. In run 033 the sequencer's 33 changes at
  # registers short only of the 21 ps target of the wack_data ports took
  # its worst hold from +0.5 ps (run 032) to -1.9 ps, at ctx_valid, and
  # its setup from +0.7 to -1.5 ps.
  set ::widened [dict create]
  set ::register_ref [dict create]
  set register_swaps 0
  dict for {endpoint entry} $hold {
    if { [hold_now $endpoint] < 0 } {
      incr register_swaps [swap_register $endpoint]
    }
  }
  incr swaps $register_swaps
  set short_after 0
  dict for {endpoint entry} $hold {
    if { [hold_now $endpoint] < [lindex $entry 2] } {
      incr short_after
    }
  }
  progress "kept [llength $kept] delay cells and $swaps swaps of round $round ($register_swaps at registers and on their paths); $short_after endpoints expected short"
  if { [llength $kept] == 0 && $swaps == 0 } {
    # Nothing to change: the layout written is the one timed last
    break
  }
  set total_cells [expr { $total_cells + [llength $kept] }]
  set total_swaps [expr { $total_swaps + $swaps }]

  # Route every round. A delay cell tried and taken out again leaves its
  # net without wires once the global router ends its incremental pass,
  # even where the round keeps no cell and the net has its old pins: in
  # run 032 the sequencer's second round kept none and routed nothing,
  # and sign-off read the 93 to 145 nets so left, among them wack_valid
  # and post_valid[2], as hold -8.4 ps.

  # Legalize the new cells and the widened registers only
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before [$inst getName]]
         && ![dict exists $::widened [$inst getName]] } {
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
  check_placement -verbose

  # Route the changed nets again: new nets, nets with other pins, nets on
  # a new or moved cell, and nets with wires on the pin layers over the
  # new cells
  set places_after [instance_places]
  set changed $::resized
  dict for {name place} $places_after {
    # A swapped cell keeps its place and its pins' shapes, and its wires
    if { ![dict exists $places_before $name] || [lrange [dict get $places_before $name] 1 end] ne [lrange $place 1 end] } {
      dict set changed $name 1
    }
  }
  set pins_after [net_pins]
  set ::routed_again {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set touched [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name] }]
    foreach iterm [$net getITerms] {
      if { $touched } {
        break
      }
      set touched [dict exists $changed [[$iterm getInst] getName]]
    }
    if { $touched } {
      lappend ::routed_again $net
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set bin [ord::microns_to_dbu 2]
  set margin [ord::microns_to_dbu 0.1]
  set boxes [dict create]
  dict for {name _} $changed {
    set box [[$block findInst $name] getBBox]
    set x0 [expr { [$box xMin] - $margin }]
    set y0 [expr { [$box yMin] - $margin }]
    set x1 [expr { [$box xMax] + $margin }]
    set y1 [expr { [$box yMax] + $margin }]
    for { set i [expr { $x0 / $bin }] } { $i <= $x1 / $bin } { incr i } {
      for { set j [expr { $y0 / $bin }] } { $j <= $y1 / $bin } { incr j } {
        dict lappend boxes $i,$j [list $x0 $y0 $x1 $y1]
      }
    }
  }
  foreach net [nets_on_pin_layers_over $boxes $bin] {
    odb::dbWire_destroy [$net getWire]
    lappend ::routed_again $net
  }
  foreach inst $access_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        lappend ::routed_again $net
      }
    }
  }
  progress "[dict size $changed] cells placed or moved, [llength $::routed_again] nets to route again"

  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
  log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
  progress "[drop_routed_guides] nets to route in detail"
  route_hold $route_args
  if { ![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
    set antenna_rounds 0
    while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
      repair_antennas
      route_hold $route_args
      incr antenna_rounds
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_6_hold_antennas.log
  if { ![design_is_routed -verbose] } {
    utl::error FLW 968 "The hold cells left nets unrouted."
  }
  set stream [open $drc_report]
  set drc_count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if { $drc_count } {
    utl::error FLW 969 "$drc_count routing violations after the hold cells, listed in $drc_report."
  }
  progress "routed round $round"

  # Fill and connect the supplies, do-not-touch cells too
  log_cmd filler_placement $::env(FILL_CELLS)
  set untouched {}
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend untouched $inst
    }
  }
  global_connect
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        utl::error FLW 970 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] on no net."
      }
    }
  }
  check_placement -verbose
  set odb $::env(RESULTS_DIR)/5_6_hold_$round.odb
  log_cmd write_db $odb
}

file copy -force $odb $::env(RESULTS_DIR)/5_6_hold.odb
set stream [open $report a]
puts $stream "\n$total_cells delay cells and $total_swaps swaps (slower flavour, smaller drive or register variant) in all, counted before each row's timing; the last row\
  is the layout written"
close $stream
puts [exec cat $report]
progress "wrote 5_6_hold.odb"
