# Clock tree, before the tree builder

# Estimate clock wires on M5, where the tree is routed. The platform's
# default of 51 ohm/um is M1's and overstates insertion delay.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net. The tree builder would put
# them on a separate macro tree that arrives well before the flops; they
# join the register tree after it is built.
set ::cqe_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fake* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if { $net eq "NULL" || [$mterm getSigType] ne "CLOCK" && [$mterm getName] ne "clk" } {
      continue
    }
    lappend ::cqe_macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::cqe_macro_clock_pins] SRAM clock pins off the clock nets"

# Repeat long scan port wires
# The stitch leaves one buffer at each end of a chain, and the wire from it
# to its port can run 200 um, which repair does not split (228 ps at SS on
# the sequencer's scan_out[2]). Put a buffer every 40 um on the way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeat_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set repeat_step [expr { 40 * $dbu }]
set repeaters 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$bterm getBPins]] == 0 } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 || [llength [$net getBTerms]] != 1 } {
    continue
  }
  set iterm [lindex $iterms 0]
  set box [$bterm getBBox]
  set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set length [expr { abs($port_x - $pin_x) + abs($port_y - $pin_y) }]
  set count [expr { $length / $repeat_step }]
  if { $count == 0 } {
    continue
  }

  # Run the chain of repeaters from the driving end
  set is_input [expr { [$bterm getIoType] eq "INPUT" }]
  if { $is_input } {
    lassign [list $port_x $port_y $pin_x $pin_y] from_x from_y to_x to_y
    $iterm disconnect
  } else {
    lassign [list $pin_x $pin_y $port_x $port_y] from_x from_y to_x to_y
    $bterm disconnect
    # A net that keeps the port's name after the port has left it is the
    # port again in the written netlist, which then drove the port from
    # both ends of the repeaters (a loop through scan_out[4] of the top).
    if { [$net getName] eq [$bterm getName] } {
      set drive_name "[$net getName]_drive"
      regsub -all {[\[\]]} $drive_name _ drive_name
      $net rename $drive_name
    }
  }
  set previous $net
  for { set index 1 } { $index <= $count } { incr index } {
    set fraction [expr { double($index) / ($count + 1) }]
    set name "[$net getName]_repeat$index"
    regsub -all {[\[\]]} $name _ name
    set repeater [odb::dbInst_create $block $repeat_master $name]
    set next [odb::dbNet_create $block "${name}_net"]
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $next
    $repeater setLocation [expr { int($from_x + ($to_x - $from_x) * $fraction) }] \
      [expr { int($from_y + ($to_y - $from_y) * $fraction) }]
    $repeater setPlacementStatus PLACED
    set previous $next
    incr repeaters
  }
  if { $is_input } {
    $iterm connect $previous
  } else {
    $bterm connect $previous
  }
}
puts "Put $repeaters repeaters on long scan port wires"


# Move each clock gate to its registers
# Global placement leaves the gates beside their enable logic, 61 um on
# average from the registers they clock in the slice, and the 256 record
# gates' trees then met in one spot that global routing could not clear.
set moved_gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $gated_net eq "NULL" } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$gated_net getITerms] {
    if { [$iterm getInst] eq $inst || ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if { $sinks == 0 } {
    continue
  }
  $inst setLocation [expr { $sum_x / $sinks }] [expr { $sum_y / $sinks }]
  incr moved_gates
}
puts "Moved $moved_gates clock gates to their registers"

# Put each synchronizer's first stage beside its second
# Placement pulls the first stage to the input port that feeds it, and the
# tree builder then put both stages on one leaf net: the slice's ring reset
# synchronizer had its stages 150 um apart, and their clock pins read a
# slew of 112.9 ps at TT (sign-off, run 017). The flow legalizes the moved
# flop after the tree.
set moved_stages 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^(.*_sync\.)stage1(.*)$} $name -> prefix suffix] } {
    continue
  }
  set partner [$block findInst "${prefix}q$suffix"]
  if { $partner eq "NULL" } {
    error "Synchronizer stage $name has no second stage ${prefix}q$suffix"
  }
  lassign [$partner getLocation] x y
  $inst setLocation [expr { $x + [[$partner getMaster] getWidth] }] $y
  incr moved_stages
}
puts "Moved $moved_stages synchronizer first stages beside their second"
