# Port register clocks

# Clock net at the top of a chain of buffers, where a gate, a port or an
# inverter drives it
proc gate_root { net } {
  while { 1 } {
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]] } {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Registers that a data port reaches through logic alone. Ports that fan out
# to more than 64 registers are test or static controls, not interfaces.
proc port_registers { } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set registers [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    if { [get_property $port direction] eq "input" } {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set found {}
    foreach pin $pins {
      if { [get_property $pin is_port] } {
        continue
      }
      lappend found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
    if { [llength $found] > 64 } {
      continue
    }
    foreach cell $found {
      dict lappend registers $cell $name
    }
  }
  return $registers
}

# Clock registers of one leaf through a delay buffer of their own, placed
# at their centre until the next legalization
proc delay_clock_pins { clock_pins } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name "clkdelay_port_[incr ::port_delay_count]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $clock_pins 0] getNet]
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach clock_pin $clock_pins {
    $clock_pin disconnect
    $clock_pin connect $net
    lassign [[$clock_pin getInst] getLocation] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $clock_pins]
  $buffer setLocation [expr { $x / $count }] [expr { $y / $count }]
  $buffer setPlacementStatus PLACED
}

# Hang each port register whose clock arrives more than the tolerance away
# from the clock's mean on the nearest net of its own branch (the same clock
# gate) that arrives at the mean: a leaf, or the input of a leaf for a late
# register. Port budgets count from the mean, so a register clocked 64 ps
# early lost that much setup from its port (scan_in[2] of the slice, run 018)
# and one clocked late lost hold (the sequencer's ctx_valid registers).
proc balance_port_registers { clock tolerance reach } {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict exists $means slow] } {
    puts "balance: $clock reaches no register"
    return 0
  }
  set mean [expr { 1e12 * [dict get $means slow] }]
  set arrival [dict create]
  set clock_pins [dict create]
  dict for {pin corners} $pins {
    set cell [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    dict set arrival $cell [expr { 1e12 * [dict get $corners slow] }]
    dict set clock_pins $cell [get_property $pin lib_pin_name]
  }

  # Candidate nets: the output of every buffer on the tree, at its sinks'
  # mean arrival, and its input, at the arrival at the buffer's own pin
  set sums [dict create]
  set counts [dict create]
  dict for {cell time} $arrival {
    set inst [$block findInst $cell]
    set net [[$inst findITerm [dict get $clock_pins $cell]] getNet]
    dict incr counts [$net getName]
    dict set sums [$net getName] [expr { [dict exists $sums [$net getName]] ? [dict get $sums [$net getName]] + $time : $time }]
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if { ![string match "BUF*" [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" || ![dict exists $counts [$output getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set root [gate_root $output]
    set leaf_time [expr { [dict get $sums [$output getName]] / [dict get $counts [$output getName]] }]
    lappend candidates [list $output $root $leaf_time $x $y $reach]
    set input [[$inst findITerm A] getNet]
    set input_time [expr { 1e12 * [sta::time_ui_sta [get_property [get_pins [$inst getName]/A] arrival_max_rise]] }]
    lappend candidates [list $input $root $input_time $x $y [expr { $reach / 4.0 }]]
  }

  # Leave alone the registers that the port delays count from
  set references {}
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lappend references [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  }

  set moved 0
  set delayed 0
  set worst_before 0.0
  set early [dict create]
  dict for {cell ports} [port_registers] {
    if { ![dict exists $arrival $cell] || $cell in $references } {
      continue
    }
    set offset [expr { [dict get $arrival $cell] - $mean }]
    set worst_before [expr { max($worst_before, abs($offset)) }]
    if { abs($offset) <= $tolerance } {
      continue
    }
    set inst [$block findInst $cell]
    set clock_pin [$inst findITerm [dict get $clock_pins $cell]]
    set root [gate_root [$clock_pin getNet]]
    lassign [$inst getLocation] x y
    set best ""
    set best_cost 1e30
    foreach candidate $candidates {
      lassign $candidate net candidate_root time cx cy limit
      if { $candidate_root ne $root } {
        continue
      }
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $distance > [ord::microns_to_dbu $limit] } {
        continue
      }
      set miss [expr { abs($time - $mean) }]
      if { $miss >= abs($offset) - $tolerance / 2.0 } {
        continue
      }
      set cost [expr { max($miss - $tolerance / 2.0, 0.0) * 1000.0 + $distance }]
      if { $cost < $best_cost } {
        set best $net
        set best_time $time
        set best_cost $cost
      }
    }
    # An early register takes a delay buffer unless a leaf brings it
    # within half the tolerance
    if { $offset < 0 && ($best eq "" || abs($best_time - $mean) > $tolerance / 2.0) } {
      dict lappend early [[$clock_pin getNet] getName] $clock_pin
      puts [format "balance: %s from %+.1f ps behind a delay buffer" $cell $offset]
      continue
    }
    if { $best eq "" } {
      puts [format "balance: %s stays %+.1f ps from the mean, no net of its branch within %.0f um" $cell $offset $reach]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "balance: %s from %+.1f ps to %s (%+.1f ps)" $cell $offset [$best getName] [expr { $best_time - $mean }]]
    incr moved
  }
  dict for {net_name clock_pins} $early {
    delay_clock_pins $clock_pins
    incr delayed
  }
  puts [format "balance: %s mean %.1f ps at SS, %d port registers moved, %d delay buffers, worst offset before %.1f ps" \
    $clock $mean $moved $delayed $worst_before]
  return $moved
}
