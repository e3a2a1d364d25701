# Top clock cells: placement, delay buffers and arrivals, for the tree step
# (cts_post.tcl) and the repair stage after routing (eco_clock.tcl)

set ::block [ord::get_db_block]
set block $::block
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Trunk buffers stand about 120 um apart. At SS a BUFx12 every 73 um took
# 0.51 ps/um, which put the east slices' pins 272 ps after the edge, too
# late for their latest flops (357 ps inside) to stay under 595 ps.
set ::trunk_step 120.0

# Rows that a clock buffer can stand on
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}

# Put an instance on the row nearest a point in microns
proc place_near { inst x y } {
  set site 54
  set width [[$inst getMaster] getWidth]
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  set best {}
  set best_distance 1e30
  foreach row $::rows {
    lassign $row x0 y0 x1 y1 orient
    set cx [expr { min(max($px, $x0), $x1 - $width) }]
    set distance [expr { abs($cx - $px) + abs($y0 - $py) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best [list [expr { $x0 + ($cx - $x0) / $site * $site }] $y0 $orient]
    }
  }
  lassign $best left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Drive a new clock net from a new buffer on a given net
proc add_clock_buffer { master name input x y } {
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_near $inst $x $y
  return $inst
}

# Remove a buffer together with the net it drives
proc remove_buffer { inst } {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Put a delay buffer ahead of an instance, beside it
proc delay_ahead { name inst } {
  set iterm [$inst findITerm A]
  set input [$iterm getNet]
  lassign [$inst getLocation] x y
  $iterm disconnect
  set buffer [add_clock_buffer $::delay_master $name $input [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $iterm connect [[$buffer findITerm Y] getNet]
  return $buffer
}

# Take a delay buffer out again and join the instance behind it to its input
proc undo_delay { buffer inst } {
  set input [[$buffer findITerm A] getNet]
  set iterm [$inst findITerm A]
  $iterm disconnect
  remove_buffer $buffer
  $iterm connect $input
}

# Parasitics after a clock edit. The tree step estimates every net from the
# placement. The repair stage after routing (::clock_estimate_spef) then
# reads its extracted wires again over the estimates, so that only the new
# nets stay estimated: estimating single nets after an edit through the
# database left repair_design with EST-0104 (inconsistent parasitics state).
proc clock_estimate { inst } {
  estimate_parasitics -placement
  if { [info exists ::clock_estimate_spef] } {
    read_spef $::clock_estimate_spef
  }
}

# Clock cells from a net down to the first one that drives more than one
# load: the repeaters that repair of the clock nets put on the long wire
# from the port, and the root of the tree behind them
proc repeaters_to_tree { net } {
  set cells {}
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return $cells
    }
    set inst [[lindex $loads 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return $cells
    }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
}

# Feed a tree root from a trunk buffer through repeaters along an L
proc feed_tree { name root node x y } {
  [$root findITerm A] disconnect
  foreach inst [$::block getInsts] {
    if { [string match "clkreturn_${name}_*" [$inst getName]] } {
      remove_buffer $inst
    }
  }
  lassign [$root getLocation] to_x to_y
  set to_x [ord::dbu_to_microns $to_x]
  set to_y [ord::dbu_to_microns $to_y]
  set across [expr { abs($x - $to_x) }]
  set length [expr { $across + abs($y - $to_y) }]
  set count [expr { int($length / $::trunk_step) }]
  set previous [[$node findITerm Y] getNet]
  for { set index 1 } { $index <= $count } { incr index } {
    set along [expr { $length * $index / ($count + 1) }]
    if { $along <= $across } {
      set point [list [expr { $x + ($to_x > $x ? $along : -$along) }] $y]
    } else {
      set point [list $to_x [expr { $y + ($to_y > $y ? 1 : -1) * ($along - $across) }]]
    }
    set inst [add_clock_buffer $::trunk_master "clkreturn_${name}_$index" $previous {*}$point]
    set previous [[$inst findITerm Y] getNet]
  }
  [$root findITerm A] connect $previous
}

# Clock-tree paths of a partition's view at the slow corner, to its
# earliest and latest flop for the rising edge. The views are written with
# the constraints' 5% derates, which are taken out here.
proc view_tree_path { master pin } {
  foreach path [split $::env(PARTITION_SLOW_LIBS)] {
    if { [file rootname [file tail $path]] ne "${master}_slow" } {
      continue
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$pin\")" $text]
    set values {}
    foreach kind {min max} {
      set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
      regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value
      lappend values $value
    }
    return [list [expr { [lindex $values 0] / 0.95 }] [expr { [lindex $values 1] / 1.05 }]]
  }
  utl::error FLW 960 "No slow view of $master."
}

# Arrival of the rising edge at a pin, in ps without derates
proc rise_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean, earliest and latest arrival at the top's own registers of a clock
proc top_arrivals { clock } {
  set values {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { [get_property [get_cells -of_objects $pin] ref_name] in {cqe_slice cqe_seq} } {
      continue
    }
    lappend values [get_property $pin arrival_max_rise]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [expr { $sum / [llength $values] }] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Arrival at a partition pin plus an offset, or the mean of the top's
# registers on a clock
proc clock_measure { pin offset } {
  if { [get_pins -quiet $pin] eq "" } {
    return [lindex [top_arrivals $pin] 0]
  }
  return [expr { [rise_arrival $pin] + $offset }]
}

# Add delay buffers ahead of a clock cell until the measure reaches a target.
# Whole buffers go in while the remainder is at least one buffer's delay
# and none passes the target by more than 2 ps. That leaves up to a
# buffer's delay: the west slices stopped 17.4 ps short
# of the east ones at SS in run 020. One more buffer of the delay cell that
# comes nearest the target closes it, or else another size of the clock
# cell itself; neither may pass the target by more than 2 ps.
set ::fine_masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL
  BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set ::tune_masters {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL}

# Try masters on an instance and keep the one whose measure comes nearest
# the target, passing it by 2 ps at most; returns the kept master or ""
proc best_master { inst masters target pin offset } {
  set original [[$inst getMaster] getName]
  set best ""
  set best_miss [expr { $target - [clock_measure $pin $offset] }]
  foreach name $masters {
    $inst swapMaster [[ord::get_db] findMaster $name]
    clock_estimate $inst
    set miss [expr { $target - [clock_measure $pin $offset] }]
    if { $miss >= -2.0 && abs($miss) < abs($best_miss) } {
      set best $name
      set best_miss $miss
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [expr { $best eq "" ? $original : $best }]]
  clock_estimate $inst
  return $best
}

proc delay_until { prefix inst target pin offset } {
  set step 20.0
  set added 0
  for { set count 1 } { $count <= 30 } { incr count } {
    set before [clock_measure $pin $offset]
    if { $target - $before < $step } {
      break
    }
    set buffer [delay_ahead "${prefix}_$count" $inst]
    clock_estimate $buffer
    if { [clock_measure $pin $offset] > $target + 2.0 } {
      undo_delay $buffer $inst
      clock_estimate $inst
      break
    }
    incr added
    set step [expr { max(5.0, [clock_measure $pin $offset] - $before) }]
  }
  if { $target - [clock_measure $pin $offset] > 3.0 } {
    set buffer [delay_ahead "${prefix}_$count" $inst]
    if { [best_master $buffer $::fine_masters $target $pin $offset] eq "" } {
      undo_delay $buffer $inst
      clock_estimate $inst
    } else {
      incr added
    }
  }
  if { $target - [clock_measure $pin $offset] > 3.0 && [[$inst getMaster] getName] in $::tune_masters } {
    best_master $inst $::tune_masters $target $pin $offset
  }
  return $added
}
