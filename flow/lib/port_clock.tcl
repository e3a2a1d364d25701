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
  return [list $buffer [lindex $clock_pins 0]]
}

# Size each delay buffer so that its registers come nearest the mean at
# every corner. A BUFx2 for all of them overshot: the slice's context
# output registers behind one came 33 ps after its mean at SS after
# routing, with 64 ps of clock slew, and were the latest sinks of the
# whole engine (clock-tree measure, run 021).
set ::delay_masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL
  BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
proc size_delay_buffers { clock buffers means } {
  foreach entry $buffers {
    lassign $entry buffer clock_pin
    set inst_name [$buffer getName]
    set pin_name "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"
    set best ""
    set best_miss 1e30
    foreach name $::delay_masters {
      replace_cell $inst_name $name
      set times [pin_arrivals $clock $pin_name]
      if { [dict size $times] != [dict size $means] } {
        continue
      }
      set miss [corner_miss $times $means]
      if { $miss < $best_miss } {
        set best $name
        set best_miss $miss
      }
    }
    if { $best eq "" } {
      utl::error FLW 951 "No arrival at $pin_name behind $inst_name."
    }
    replace_cell $inst_name $best
    puts [format "balance: %s as %s, %.1f ps from the mean at worst" $inst_name $best $best_miss]
  }
}

# Driver of a net when it is a buffer, or ""
proc buffer_driver { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set inst [$pin getInst]
      return [expr { [string match "BUF*" [[$inst getMaster] getName]] ? $inst : "" }]
    }
  }
  return ""
}

# Move the registers that the balance put on a buffer's net, where it now
# drives more than max_loads sinks, onto copies of that buffer driven from
# its input, in groups of at most max_loads, each copy placed at its
# group's centre until the next legalization. A copy arrives with the
# buffer it copies, since it has the same cell, input and no more load.
proc split_full_nets { moved_to max_loads } {
  set block [ord::get_db_block]
  set copies 0
  dict for {net_name clock_pins} $moved_to {
    set net [$block findNet $net_name]
    set sinks [expr { [llength [$net getITerms]] - 1 }]
    set driver [buffer_driver $net]
    if { $sinks <= $max_loads || $driver eq "" } {
      continue
    }
    set count [llength $clock_pins]
    set groups [expr { ($count + $max_loads - 1) / $max_loads }]
    set size [expr { ($count + $groups - 1) / $groups }]
    for { set start 0 } { $start < $count } { incr start $size } {
      set group [lrange $clock_pins $start [expr { $start + $size - 1 }]]
      set name "clksplit_port_[incr ::port_split_count]"
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set copy [odb::dbNet_create $block "${name}_net"]
      $copy setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $copy
      set x 0
      set y 0
      foreach clock_pin $group {
        $clock_pin disconnect
        $clock_pin connect $copy
        lassign [[$clock_pin getInst] getLocation] cx cy
        incr x $cx
        incr y $cy
      }
      $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      incr copies
    }
    puts [format "balance: %s had %d sinks; %d moved registers go to %d copies of %s" $net_name $sinks $count \
      $groups [[$driver getMaster] getName]]
  }
  return $copies
}

# Arrival of a pin's clock edge at each corner, in ps: {corner ps}
proc pin_arrivals { clock pin_name } {
  # By exact name: the names of registers and gated trees hold brackets
  set pin [sta::find_pin $pin_name]
  if { $pin eq "" || $pin eq "NULL" } {
    utl::error FLW 952 "No pin $pin_name."
  }
  # Bring the arrivals up to date after an edit, as the measure does
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $found $clock] } {
    return {}
  }
  return [dict map {corner time} [dict get $found $clock] { expr { 1e12 * $time } }]
}

# Largest distance from the mean over the corners: {corner ps} against {corner ps}
proc corner_miss { times means } {
  set miss 0.0
  dict for {corner time} $times {
    set miss [expr { max($miss, abs($time - [dict get $means $corner])) }]
  }
  return $miss
}

# Take delay buffers out of the register tree's root until its registers
# sit nearest the clock's mean arrival at every corner. The tree builder
# puts the clock gates and the ungated registers on separate trees and
# balances them with delay buffers at one corner. The sequencer's register
# tree came 16 ps late at SS and 21 ps late at FF against the mean that
# the port budgets count from, and its ctx_valid registers missed hold by
# 18.7 ps at FF (run 021). Delay is only taken out, never added, so that
# insertion delay does not grow.
proc balance_register_tree { clock } {
  set block [ord::get_db_block]
  set root [$block findInst "clkbuf_regs_0_$clock"]
  if { $root eq "NULL" } {
    puts "register tree: $clock has no separate register tree"
    return 0
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set means [dict map {corner time} $means { expr { 1e12 * $time } }]

  # Mean arrival of the registers below the root, at each corner
  set below [dict create]
  set sums [dict create]
  set count 0
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set path {}
    set inside 0
    while { 1 } {
      if { [dict exists $below [$net getName]] } {
        set inside [dict get $below [$net getName]]
        break
      }
      lappend path [$net getName]
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]] } {
        break
      }
      if { $driver eq $root } {
        set inside 1
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    foreach walked $path {
      dict set below $walked $inside
    }
    if { !$inside } {
      continue
    }
    incr count
    dict for {corner time} $corners {
      set sum [expr { [dict exists $sums $corner] ? [dict get $sums $corner] : 0.0 }]
      dict set sums $corner [expr { $sum + 1e12 * $time }]
    }
  }
  if { $count == 0 } {
    puts "register tree: $clock reaches no register below [$root getName]"
    return 0
  }
  set share [expr { double($count) / [dict size $pins] }]
  set offsets [dict map {corner sum} $sums { expr { $sum / $count - [dict get $means $corner] } }]

  # The delay buffers ahead of the root, nearest the root first
  set chain {}
  set net [[$root findITerm A] getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match "delaybuf_*" [$driver getName]] } {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }

  # Each buffer taken out moves the registers below the root earlier by
  # its delay, and the mean by the registers' share of that
  set before [corner_miss $offsets [dict map {corner time} $offsets { expr 0.0 }]]
  set best_count 0
  set best_miss $before
  set shift [dict map {corner time} $offsets { expr 0.0 }]
  for { set taken 1 } { $taken <= [llength $chain] } { incr taken } {
    set buffer [lindex $chain [expr { $taken - 1 }]]
    set input [pin_arrivals $clock "[$buffer getName]/A"]
    set output [pin_arrivals $clock "[$buffer getName]/Y"]
    if { [dict size $input] == 0 || [dict size $output] == 0 } {
      break
    }
    set predicted {}
    dict for {corner offset} $offsets {
      dict set shift $corner [expr { [dict get $shift $corner] + [dict get $output $corner] - [dict get $input $corner] }]
      dict set predicted $corner [expr { $offset - [dict get $shift $corner] * (1.0 - $share) }]
    }
    set miss [corner_miss $predicted [dict map {corner time} $predicted { expr 0.0 }]]
    if { $miss < $best_miss } {
      set best_count $taken
      set best_miss $miss
    }
  }
  set text [join [lmap {corner offset} $offsets { format "%s %+.1f" $corner $offset }] ", "]
  if { $best_count == 0 } {
    puts [format "register tree: %s, %d registers below %s at %s ps from the mean; %d delay buffers, none taken out" \
      $clock $count [$root getName] $text [llength $chain]]
    return 0
  }

  # Join the root to the input of the last buffer taken out
  set last [lindex $chain [expr { $best_count - 1 }]]
  set feed [[$last findITerm A] getNet]
  set root_pin [$root findITerm A]
  $root_pin disconnect
  $root_pin connect $feed
  foreach buffer [lrange $chain 0 [expr { $best_count - 1 }]] {
    set out [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if { [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0 } {
      odb::dbNet_destroy $out
    }
  }
  puts [format "register tree: %s, %d registers below %s at %s ps from the mean; took %d of %d delay buffers out, predicted %.1f ps at worst" \
    $clock $count [$root getName] $text $best_count [llength $chain] $best_miss]
  return $best_count
}

# Hang each port register whose clock arrives more than the tolerance away
# from the clock's mean at any corner on the nearest net of its own branch
# (the same clock gate) that arrives nearer the mean at every corner: a
# leaf, or the input of a leaf for a late register. Port budgets count from
# the mean, so a register clocked 64 ps early lost that much setup from its
# port (scan_in[2] of the slice, run 018) and one clocked late lost hold
# (the sequencer's ctx_valid registers). Balanced at SS alone, the
# sequencer's ctx_valid registers came 30 ps late at FF (run 021), so every
# corner counts.
proc balance_port_registers { clock tolerance reach } {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict exists $means slow] } {
    puts "balance: $clock reaches no register"
    return 0
  }
  set means [dict map {corner time} $means { expr { 1e12 * $time } }]
  set arrival [dict create]
  set clock_pins [dict create]
  dict for {pin corners} $pins {
    set cell [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    dict set arrival $cell [dict map {corner time} $corners { expr { 1e12 * $time } }]
    dict set clock_pins $cell [get_property $pin lib_pin_name]
  }

  # Candidate nets: the output of every buffer on the tree, at its sinks'
  # mean arrival, and its input, at the arrival at the buffer's own pin
  set sums [dict create]
  set counts [dict create]
  dict for {cell times} $arrival {
    set inst [$block findInst $cell]
    set net_name [[[$inst findITerm [dict get $clock_pins $cell]] getNet] getName]
    dict incr counts $net_name
    dict for {corner time} $times {
      set key [list $net_name $corner]
      dict set sums $key [expr { [dict exists $sums $key] ? [dict get $sums $key] + $time : $time }]
    }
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
    set leaf_times {}
    foreach corner [dict keys $means] {
      dict set leaf_times $corner [expr { [dict get $sums [list [$output getName] $corner]] / [dict get $counts [$output getName]] }]
    }
    lappend candidates [list $output $root $leaf_times $x $y $reach]
    set input_times [pin_arrivals $clock "[$inst getName]/A"]
    if { [dict size $input_times] == [dict size $means] } {
      lappend candidates [list [[$inst findITerm A] getNet] $root $input_times $x $y [expr { $reach / 4.0 }]]
    }
  }

  # Leave alone the registers that the port delays count from
  set references {}
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lappend references [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  }

  # Sinks of each candidate net, counted as registers move. A net driven
  # by a buffer takes any number and is split after the moves
  # (split_full_nets); one driven by a clock gate takes registers up to
  # PORT_REGISTER_MAX_LOADS sinks. In run 029 the sequencer's balance moved
  # 72 registers of one skid entry onto the root buffer of their gate's
  # tree, whose 81 sinks saw 85.6 ps of clock slew at TT against the limit
  # of 60.
  set max_loads $::env(PORT_REGISTER_MAX_LOADS)
  set loads [dict create]
  set splittable [dict create]
  foreach candidate $candidates {
    set net [lindex $candidate 0]
    dict set loads [$net getName] [expr { [llength [$net getITerms]] - 1 }]
    dict set splittable [$net getName] [expr { [buffer_driver $net] ne "" }]
  }
  set moved_to [dict create]
  set moved 0
  set capped 0
  set delayed 0
  set worst_before 0.0
  set early [dict create]
  dict for {cell ports} [port_registers] {
    if { ![dict exists $arrival $cell] || $cell in $references } {
      continue
    }
    set times [dict get $arrival $cell]
    set offset [corner_miss $times $means]
    set worst_before [expr { max($worst_before, $offset) }]
    if { $offset <= $tolerance } {
      continue
    }
    set is_early 1
    dict for {corner time} $times {
      if { $time >= [dict get $means $corner] } {
        set is_early 0
      }
    }
    set text [join [lmap {corner time} $times { format "%s %+.1f" $corner [expr { $time - [dict get $means $corner] }] }] ", "]
    set inst [$block findInst $cell]
    set clock_pin [$inst findITerm [dict get $clock_pins $cell]]
    set root [gate_root [$clock_pin getNet]]
    lassign [$inst getLocation] x y
    set best ""
    set best_cost 1e30
    set full 0
    foreach candidate $candidates {
      lassign $candidate net candidate_root candidate_times cx cy limit
      if { $candidate_root ne $root } {
        continue
      }
      if { ![dict get $splittable [$net getName]] && [dict get $loads [$net getName]] >= $max_loads } {
        set full 1
        continue
      }
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $distance > [ord::microns_to_dbu $limit] } {
        continue
      }
      set miss [corner_miss $candidate_times $means]
      if { $miss >= $offset - $tolerance / 2.0 } {
        continue
      }
      set cost [expr { max($miss - $tolerance / 2.0, 0.0) * 1000.0 + $distance }]
      if { $cost < $best_cost } {
        set best $net
        set best_miss $miss
        set best_cost $cost
      }
    }
    # A register early at every corner takes a delay buffer unless a net
    # brings it within half the tolerance
    if { $is_early && ($best eq "" || $best_miss > $tolerance / 2.0) } {
      dict lappend early [[$clock_pin getNet] getName] $clock_pin
      puts "balance: $cell from $text ps behind a delay buffer"
      continue
    }
    if { $best eq "" } {
      puts [format "balance: %s stays at %s ps from the mean, no net of its branch within %.0f um%s" $cell $text \
        $reach [expr { $full ? " under $max_loads sinks" : "" }]]
      incr capped $full
      continue
    }
    set old_net [[$clock_pin getNet] getName]
    if { [dict exists $loads $old_net] } {
      dict incr loads $old_net -1
    }
    dict incr loads [$best getName]
    dict lappend moved_to [$best getName] $clock_pin
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "balance: %s from %s ps to %s (%.1f ps at worst)" $cell $text [$best getName] $best_miss]
    incr moved
  }
  set copies [split_full_nets $moved_to $max_loads]
  set buffers {}
  dict for {net_name clock_pins} $early {
    lappend buffers [delay_clock_pins $clock_pins]
    incr delayed
  }
  if { $delayed > 0 } {
    estimate_parasitics -placement
    size_delay_buffers $clock $buffers $means
  }
  set text [join [lmap {corner time} $means { format "%s %.1f" $corner $time }] ", "]
  puts [format "balance: %s mean %s ps, %d port registers moved, %d buffer copies, %d kept off full gate nets, %d delay buffers, worst offset before %.1f ps" \
    $clock $text $moved $copies $capped $delayed $worst_before]
  return $moved
}
