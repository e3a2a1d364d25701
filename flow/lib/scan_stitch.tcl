# Scan chain stitch

set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Chain ports by clock
# The top's scan_in[19:0] and scan_out[19:0] belong to the partitions.
switch -- $design {
  cqe_top { set chain_ports {clk {20} ring_clk {21}} }
  cqe_slice - cqe_seq { set chain_ports {clk {0 1 2} ring_clk {3}} }
  default { utl::error FLW 970 "No scan chain ports are known for $design." }
}

# Collect the scan flops
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  if { [string match SDFHx*_ASAP7_75t_* [[$inst getMaster] getName]] } {
    lappend flops $inst
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 971 "$design has no scan flops."
}

# Place the cells where the flow left them unplaced
# The flow skips its placement without pins when the floorplan has placed
# every pin, as here. Global placement starts again from the centre of the
# core, so this placement only orders the chains.
if { $unplaced > 0 } {
  puts "Scan stitch: $unplaced scan flops are unplaced, placing the cells to order the chains"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source $::env(FLOW_LIB)/scan_clock.tcl

# Group the flops by clock
set domains [dict create]
set clock_of_net [dict create]
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 972 "Scan flop [$inst getName] has no clock."
  }
  set net_name [$net getName]
  if { ![dict exists $clock_of_net $net_name] } {
    dict set clock_of_net $net_name [clock_port $net]
  }
  set clock [dict get $clock_of_net $net_name]
  if { $clock eq "" } {
    utl::error FLW 973 "The clock of scan flop [$inst getName] does not trace back to a clock port."
  }
  if { ![dict exists $chain_ports $clock] } {
    utl::error FLW 980 "Scan flop [$inst getName] is clocked from $clock, which has no chain."
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] $net_name]
}

# Order flops in a serpentine over bands of rows
# A band of sqrt(3 A / n) keeps the step between flops near its minimum,
# where A / n is the core area a flop takes.
proc serpentine { flops row_height } {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set area [expr { double([tcl::mathfunc::max {*}$xs] - $x0 + $row_height)
                   * ([tcl::mathfunc::max {*}$ys] - $y0 + $row_height) }]
  set band [expr { max($row_height, sqrt(3.0 * $area / [llength $flops])) }]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set index [expr { int(($y - $y0) / $band) }]
    lappend keyed [list $index [expr { $index % 2 ? -$x : $x }] $inst $x $y]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap flop $keyed { lrange $flop 2 4 }]
}

# Keep the flops of one clock gate together on the chain
# A scan link between flops behind different gates crosses the skew between
# their branches, which hold repair then pays for in buffers. The flops of a
# gated net form one unit at their centre, and the many flops on a clock's
# own net stay single, so that the chain still follows the placement.
proc gate_units { flops row_height } {
  set nets [dict create]
  foreach flop $flops {
    dict lappend nets [lindex $flop 3] $flop
  }
  set units {}
  dict for {net members} $nets {
    if { [llength $members] > 64 } {
      foreach flop $members {
        lassign $flop inst x y
        lappend units [list [list $flop] $x $y]
      }
      continue
    }
    set x [expr { round([tcl::mathop::+ {*}[lmap flop $members { lindex $flop 1 }]] / double([llength $members])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap flop $members { lindex $flop 2 }]] / double([llength $members])) }]
    lappend units [list [serpentine $members $row_height] $x $y]
  }
  set ordered {}
  foreach unit [serpentine $units $row_height] {
    lappend ordered {*}[lindex $unit 0]
  }
  return $ordered
}

# Centre of a placed port, or nothing
proc port_centre { bterm } {
  if { [llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    return {}
  }
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Order a chain so that its first flop lies nearest its input port and
# its last nearest its output port: either direction, started anywhere,
# which joins its two old ends by one scan link. A port path has the
# port's budget, 235 ps inside the slice, and a link between two flops a
# whole cycle. In run 029 the middle of the slice's three chains ran
# between two rows far from the ports, and its port paths missed setup
# by 4.7 ps behind four repeaters and by 14.4 ps.
proc port_order { chain in_centre out_centre } {
  set best $chain
  set best_start 0
  set best_cost 1e30
  foreach order [list $chain [lreverse $chain]] {
    set count [llength $order]
    set previous [lrange [lindex $order end] 1 2]
    for { set start 0 } { $start < $count } { incr start } {
      set first [lrange [lindex $order $start] 1 2]
      set cost [expr { [distance $in_centre $first] + [distance $previous $out_centre] }]
      if { $cost < $best_cost } {
        set best $order
        set best_start $start
        set best_cost $cost
      }
      set previous $first
    }
  }
  if { $best_start == 0 } {
    return $best
  }
  return [concat [lrange $best $best_start end] [lrange $best 0 [expr { $best_start - 1 }]]]
}

# Remove the constant driver of a scan output
# Synthesis leaves a tie cell, often behind a buffer, on each output the
# RTL ties low. A net that still feeds other pins is left as it is.
proc remove_constant_driver { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
    set driver [$iterm getInst]
  }
  set input NULL
  if { $driver ne "NULL" } {
    set master [[$driver getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      set input [[$driver findITerm A] getNet]
    } elseif { ![regexp {^TIE(LO|HI)} $master] } {
      utl::error FLW 974 "A scan output is driven by $master, not by a constant."
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  if { $input ne "NULL" } {
    remove_constant_driver $input
  }
}

# Stitch the chains
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains {}
set new_nets 0
dict for {clock ports} $chain_ports {
  if { ![dict exists $domains $clock] } {
    utl::error FLW 976 "No scan flop is clocked by $clock, so chains $ports would be empty."
  }
  set ordered [gate_units [dict get $domains $clock] $row_height]
  set count [llength $ordered]
  set chain_count [llength $ports]
  set start 0
  foreach port $ports {
    set length [expr { $count / $chain_count + ([lsearch -exact $ports $port] < $count % $chain_count) }]
    if { $length == 0 } {
      utl::error FLW 977 "Chain $port on $clock would be empty."
    }
    set chain [lrange $ordered $start [expr { $start + $length - 1 }]]
    incr start $length

    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      utl::error FLW 978 "$design has no scan_in\[$port\] or scan_out\[$port\] port."
    }

    # Start and end the chain nearest its ports
    set in_centre [port_centre $scan_in]
    set out_centre [port_centre $scan_out]
    if { $in_centre ne {} && $out_centre ne {} } {
      set chain [port_order $chain $in_centre $out_centre]
    }

    # Connect scan inputs along the chain
    set previous_net [$scan_in getNet]
    if { $previous_net eq "NULL" } {
      set previous_net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $previous_net
    }

    # Buffer the input port too, unless the flow's port buffering already did: the first flop may lie far from it
    set port_loads [$previous_net getITerms]
    set port_buffer {}
    if { [llength $port_loads] == 1 } {
      set load [lindex $port_loads 0]
      set load_master [[$load getInst] getMaster]
      if { [$load_master getName] ne "" && [string match "BUF*" [$load_master getName]] } {
        set load_output [[$load getInst] findITerm Y]
        if { $load_output ne "NULL" && [$load_output getNet] ne "NULL" } {
          set port_buffer [$load getInst]
          set previous_net [$load_output getNet]
        }
      }
    }
    if { $port_buffer eq {} } {
      set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
      set port_buffer [odb::dbInst_create $block $master "scan_in_buffer_${port}"]
      set buffered_net [odb::dbNet_create $block "scan_in_net_${port}"]
      [$port_buffer findITerm A] connect $previous_net
      [$port_buffer findITerm Y] connect $buffered_net
      lassign [lindex $chain 0] first_inst first_x first_y
      $port_buffer setLocation $first_x $first_y
      $port_buffer setPlacementStatus PLACED
      set previous_net $buffered_net
    }
    set wire 0
    set previous_point $in_centre
    foreach flop $chain {
      lassign $flop inst x y
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if { $previous_net eq "NULL" } {
        set previous_net [odb::dbNet_create $block "scan_chain${port}_[incr new_nets]"]
        $output connect $previous_net
      }
      if { $previous_point ne {} } {
        incr wire [distance $previous_point [list $x $y]]
      }
      set previous_point [list $x $y]
    }
    if { $out_centre ne {} } {
      incr wire [distance $previous_point $out_centre]
    }

    # Drive the scan output from the last flop
    set constant_net [$scan_out getNet]
    if { $constant_net ne "NULL" } {
      $scan_out disconnect
      remove_constant_driver $constant_net
    }

    # Buffer the port, since the last flop's output may also feed logic
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_${port}"]
    set port_net [odb::dbNet_create $block "scan_out_net_${port}"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    lassign $previous_point last_x last_y
    $buffer setLocation $last_x $last_y
    $buffer setPlacementStatus PLACED

    lappend chains [list $port $clock $length [lmap flop $chain { lindex $flop 0 }]]
    puts [format "Scan chain %2d on %-8s %5d flops, %8.1f um of wire" $port $clock $length \
      [expr { double($wire) / $dbu }]]
  }
}

# Check every scan flop
set stitched 0
foreach chain $chains {
  incr stitched [lindex $chain 2]
}
# SE nets trace back to scan_en through the buffers that the flow puts on it
set faults 0
set enable_of_net [dict create]
foreach inst $flops {
  set enable_net [[$inst findITerm SE] getNet]
  if { $enable_net ne "NULL" && ![dict exists $enable_of_net [$enable_net getName]] } {
    dict set enable_of_net [$enable_net getName] [clock_port $enable_net]
  }
  if { [[$inst findITerm SI] getNet] eq "NULL" || $enable_net eq "NULL"
       || [dict get $enable_of_net [$enable_net getName]] ne "scan_en" } {
    puts "Scan flop [$inst getName] is not on a chain or not on scan_en"
    incr faults
  }
}
if { $faults > 0 || $stitched != [llength $flops] } {
  utl::error FLW 979 "$faults scan flops are off their chain or off scan_en, $stitched of [llength $flops] are on chains."
}

# Write the chains
# Names are written without the database's escapes, as they appear in the
# netlist.
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $chain_file w]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain port clock length insts
  puts $stream "chain $port $clock $length"
  foreach inst $insts {
    puts $stream "  [string map {\\ {}} [$inst getName]]"
  }
}
close $stream
puts "Scan stitch: [llength $chains] chains, $stitched flops, written to $chain_file"
