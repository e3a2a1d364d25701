# Floorplan check

# Runs in openroad with the flow's variables, from make check-floorplan-LEVEL.
# CHECK_ODB names another database to check in place of the placed level.

set design $::env(DESIGN_NAME)
set database [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb" }]
set failures 0

proc pass { item detail } {
  puts [format "PASS  %-22s %s" $item $detail]
}

proc fail { item detail } {
  puts [format "FAIL  %-22s %s" $item $detail]
  incr ::failures
}

proc note { item detail } {
  puts [format "NOTE  %-22s %s" $item $detail]
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

# Targets of each level
set targets [dict create \
  cqe_slice [dict create utilization 54.0 max_layer M6 supply_layer M6 chains 4 \
    orient {u_frag R0 u_window R0 u_conn R0}] \
  cqe_seq [dict create utilization 52.0 max_layer M6 supply_layer M6 chains 4 \
    orient {u_ctx0 MY u_ctx1 MY u_ctx2 MY u_ctx3 MY u_ackcnt R0}] \
  cqe_top [dict create utilization {} max_layer M7 supply_layer M9 chains 22 \
    orient {u_slice0 R0 u_slice1 R0 u_slice2 MX u_slice3 MX u_seq R0}]]
if { ![dict exists $targets $design] } {
  puts "FAIL  level                  no targets for $design"
  exit 1
}
set target [dict get $targets $design]

# Load the database
puts "Checking $database ($design)"
if { ![file exists $database] } {
  fail database "$database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]

# Macro instances by the wrapper or partition name
proc find_macro { name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock]
         && ([$inst getName] eq $name || [string match "${name}\[./\]*" [$inst getName]]) } {
      return $inst
    }
  }
  return ""
}

# Orientation and legality of every macro
set macro_area 0.0
set legal 1
dict for {name orient} [dict get $target orient] {
  set inst [find_macro $name]
  if { $inst eq "" } {
    fail orientation "$name is missing"
    set legal 0
    continue
  }
  set box [$inst getBBox]
  set macro_area [expr { $macro_area + [um [$box getDX]] * [um [$box getDY]] }]
  if { [$inst getOrient] ne $orient } {
    fail orientation "$name is [$inst getOrient], expected $orient"
  } else {
    pass orientation "$name $orient"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail macro "$name is not fixed inside the core"
    set legal 0
  }
}
if { $legal } {
  pass macro "every macro fixed inside the core"
}

# Macro and partition positions
proc box_of { name } {
  set inst [find_macro $name]
  if { $inst eq "" } {
    return {}
  }
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc position { ok detail } {
  if { $ok } {
    pass position $detail
  } else {
    fail position $detail
  }
}

set cx0 [um [$core xMin]]
set cy0 [um [$core yMin]]
set cx1 [um [$core xMax]]
set cy1 [um [$core yMax]]
set middle [expr { ($cy0 + $cy1) / 2 }]
set flush 0.05
switch $design {
  cqe_slice {
    foreach name {u_frag u_window u_conn} {
      lassign [box_of $name] x0 y0 x1 y1
      position [expr { $y1 ne "" && $cy1 - $y1 < $flush }] "$name against the north core edge"
    }
  }
  cqe_seq {
    foreach name {u_ctx0 u_ctx1} {
      lassign [box_of $name] x0 y0 x1 y1
      position [expr { $x0 ne "" && $x0 - $cx0 < $flush && $y0 > $middle }] "$name on the west edge above the port gap"
    }
    foreach name {u_ctx2 u_ctx3} {
      lassign [box_of $name] x0 y0 x1 y1
      position [expr { $x0 ne "" && $x0 - $cx0 < $flush && $y1 < $middle }] "$name on the west edge below the port gap"
    }
    lassign [box_of u_ackcnt] x0 y0 x1 y1
    position [expr { $x1 ne "" && $cx1 - $x1 < $flush && $y0 < $middle && $y1 > $middle }] \
      "u_ackcnt on the east edge at mid-height"
  }
  cqe_top {
    lassign [box_of u_slice0] nw_x0 nw_y0 nw_x1 nw_y1
    lassign [box_of u_slice1] ne_x0 ne_y0 ne_x1 ne_y1
    lassign [box_of u_slice2] sw_x0 sw_y0 sw_x1 sw_y1
    lassign [box_of u_slice3] se_x0 se_y0 se_x1 se_y1
    lassign [box_of u_seq] sq_x0 sq_y0 sq_x1 sq_y1
    if { $sq_x1 eq "" || $nw_x1 eq "" || $ne_x1 eq "" || $sw_x1 eq "" || $se_x1 eq "" } {
      fail position "a partition is missing"
    } else {
      position [expr { $sw_x0 < $se_x0 && $sw_y0 < $nw_y0 && abs($sw_y0 - $cy0) < $flush }] \
        "u_slice2 south-west, nearest the clock pin"
      position [expr { $nw_x0 == $sw_x0 && $ne_x0 == $se_x0 && $ne_y0 == $nw_y0 }] \
        "u_slice0 north-west, u_slice1 north-east, u_slice3 south-east"
      set east_strip [expr { $cx1 - $sq_x1 }]
      position [expr { $east_strip >= 1.0 && $east_strip <= 2.2 && abs(($sq_y1 - $sq_y0) - ($cy1 - $cy0)) < $flush }] \
        [format "u_seq a full-height strip at the east edge, %.2f um of port buffer rows east of it" $east_strip]
      set column [expr { $ne_x0 - $nw_x1 }]
      set beside [expr { $sq_x0 - $ne_x1 }]
      position [expr { $column <= 12.0 && $beside <= 12.0 }] \
        [format "plain channels %.2f and %.2f um, at most 12" $column $beside]
      set strip [expr { $nw_y0 - $sw_y1 }]
      position [expr { $strip >= 25.0 && $strip <= 30.0 }] [format "middle strip %.2f um, 25 to 30" $strip]
      set aspect [expr { [um [$die dx]] / [um [$die dy]] }]
      position [expr { $aspect >= 1.3 && $aspect <= 1.5 }] [format "die %.1f x %.1f um, %.2f:1" \
        [um [$die dx]] [um [$die dy]] $aspect]
    }
  }
}

# Start utilization: synthesized cells and macros over the core
set stat $::env(REPORTS_DIR)/synth_stat.txt
if { [dict get $target utilization] ne "" } {
  if { ![file exists $stat] } {
    fail utilization "$stat is missing"
  } else {
    set cell_area 0.0
    set stream [open $stat]
    set text [read $stream]
    close $stream

    # Count the totals only, when synthesis kept modules and lists each one too
    set hierarchy [string first "=== design hierarchy ===" $text]
    if { $hierarchy >= 0 } {
      set text [string range $text $hierarchy end]
    }
    foreach line [split $text "\n"] {
      if { [regexp {^\s+[0-9]+\s+([0-9.eE+]+)\s+(\S+_ASAP7_75t_\S+)\s*$} $line -> area cell] } {
        set cell_area [expr { $cell_area + $area }]
      }
    }
    set start [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
    set goal [dict get $target utilization]
    set detail [format "%.1f%% at synthesis (%.0f um2 cells, %.0f um2 macros, %.0f um2 core), target %.0f%%" \
      $start $cell_area $macro_area $core_area $goal]
    if { $cell_area == 0.0 } {
      fail utilization "no cell areas in $stat"
    } elseif { abs($start - $goal) > 2.0 } {
      fail utilization $detail
    } else {
      pass utilization $detail
    }
  }
}

# Placed utilization, for the record
set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![string match FILLER* [$master getName]] } {
    set placed [expr { $placed + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
note utilization [format "%.1f%% placed, cells, taps and macros over the core" \
  [expr { 100.0 * ($placed + $macro_area) / $core_area }]]

# Halos: no row within the row halo of a partition or macro, and a soft
# keep-out along each memory's pin edge. At the top, the rows east of the
# sequencer hold the east ports' buffers and are left out.
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set keepout [ord::microns_to_dbu 4.32]
foreach name [dict keys [dict get $target orient]] {
  set inst [find_macro $name]
  if { $inst eq "" } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo_x + 1 }]
  set y0 [expr { [$box yMin] - $halo_y + 1 }]
  set x1 [expr { [$box xMax] + $halo_x - 1 }]
  set y1 [expr { [$box yMax] + $halo_y - 1 }]
  set inside 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if { $design eq "cqe_top" && $name eq "u_seq" && [$area xMin] >= [$box xMax] } {
      continue
    }
    if { [$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0 } {
      incr inside
    }
  }
  if { $inside > 0 } {
    fail halo "$inside rows reach into the halo of $name"
  } else {
    pass halo "$name has no row within [um $halo_x] x [um $halo_y] um"
  }
  if { $design eq "cqe_top" } {
    continue
  }
  set side [expr { [$inst getOrient] in {MY R180} ? "east" : "west" }]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set reach [expr { $side eq "west" ? [$box xMin] - [$area xMin] : [$area xMax] - [$box xMax] }]
    set touches [expr { $side eq "west" ? abs([$area xMax] - [$box xMin]) <= 1 : abs([$area xMin] - [$box xMax]) <= 1 }]
    if { $touches && $reach >= $keepout && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] } {
      set found 1
    }
  }
  if { $found } {
    pass keepout "$name pin edge ($side) kept clear for [um $keepout] um"
  } else {
    fail keepout "$name has no [um $keepout] um keep-out on its $side pin edge"
  }
}

# Edge of a port's pin: the die edge its shape touches
proc pin_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] == [$die yMin] } { return [list south [$box xMin] [$box yMin]] }
      if { [$box yMax] == [$die yMax] } { return [list north [$box xMin] [$box yMin]] }
      if { [$box xMin] == [$die xMin] } { return [list west [$box xMin] [$box yMin]] }
      if { [$box xMax] == [$die xMax] } { return [list east [$box xMin] [$box yMin]] }
      return [list inside [$box xMin] [$box yMin]]
    }
  }
  return [list none 0 0]
}

# Rules: name pattern, edge, and an optional span along that edge in um
set rules [dict create \
  cqe_slice {
    {clk south {0 12}}
    {* south {}}
  } \
  cqe_seq {
    {ctx_* west gap} {post_* west gap} {fwd_* west gap} {rr_* west gap}
    {clk west gap} {rst_n west gap} {ring_in* west gap} {ring_clk west gap} {ring_rst_n west gap}
    {scan_en west gap} {test_mode west gap}
    {wack_* east {}} {cqe_* east {}}
    {* south {}}
  } \
  cqe_top {
    {clk south {0 10}} {rst_n south {0 10}}
    {desc_* west {}} {wack_* east {}} {cqe_* east {}}
    {* south {}}
  }]

# The sequencer's port gap lies between its bank pairs
set gap {}
if { $design eq "cqe_seq" } {
  set low 0
  set high [$die yMax]
  set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
  foreach name {u_ctx0 u_ctx1 u_ctx2 u_ctx3} {
    set inst [find_macro $name]
    if { $inst eq "" } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMax] <= $middle } { set low [expr { max($low, [$box yMax]) }] }
    if { [$box yMin] >= $middle } { set high [expr { min($high, [$box yMin]) }] }
  }
  set gap [list $low $high]
  set detail [format "port gap from %.2f to %.2f um, %.2f um high, at least 40" [um $low] [um $high] [um [expr { $high - $low }]]]
  if { [um [expr { $high - $low }]] >= 40.0 } {
    pass gap $detail
  } else {
    fail gap $detail
  }
}

set wrong 0
set checked 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  lassign [pin_edge $bterm] edge x y
  foreach rule [dict get $rules $design] {
    lassign $rule pattern want span
    if { ![string match $pattern $name] } {
      continue
    }
    set along [expr { $edge in {south north} ? $x : $y }]
    set ok [expr { $edge eq $want }]
    if { $ok && $span eq "gap" } {
      set ok [expr { $along >= [lindex $gap 0] && $along <= [lindex $gap 1] }]
    } elseif { $ok && $span ne "" } {
      set ok [expr { [um $along] >= [lindex $span 0] && [um $along] <= [lindex $span 1] }]
    }
    if { !$ok } {
      incr wrong
      if { $wrong <= 10 } {
        fail "pin side" [format "%s on %s at %.2f um, expected %s %s" $name $edge [um $along] $want $span]
      }
    }
    incr checked
    break
  }
}
if { $wrong == 0 } {
  pass "pin side" "$checked ports on their stated edges"
} elseif { $wrong > 10 } {
  fail "pin side" "$wrong ports in all are off their stated edges"
}

# Routing layers: the flow's limit and every pin at or under it
set max_layer [dict get $target max_layer]
if { $::env(MAX_ROUTING_LAYER) ne $max_layer } {
  fail layers "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected $max_layer"
} else {
  pass layers "MAX_ROUTING_LAYER $max_layer"
}
set limit [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] in {POWER GROUND} } {
        dict set supply_layers [$layer getName] 1
      } elseif { [$layer getRoutingLevel] > $limit } {
        incr high_pins
      }
    }
  }
}
if { $high_pins > 0 } {
  fail layers "$high_pins signal pin shapes above $max_layer"
} else {
  pass layers "every signal pin at or under $max_layer"
}
set supply_layer [dict get $target supply_layer]
if { [dict keys $supply_layers] ne [list $supply_layer] } {
  fail layers "supply pins on [dict keys $supply_layers], expected $supply_layer"
} else {
  pass layers "supply pins on $supply_layer"
}
# Scan: ports now, chains once they are stitched
set chains [dict get $target chains]
set missing {}
foreach base {scan_in scan_out} {
  for { set index 0 } { $index < $chains } { incr index } {
    if { [$block findBTerm "$base\[$index\]"] eq "NULL" } {
      lappend missing "$base\[$index\]"
    }
  }
}
foreach name {scan_en test_mode} {
  if { [$block findBTerm $name] eq "NULL" } {
    lappend missing $name
  }
}
if { $missing ne {} } {
  fail scan "missing ports: [lrange $missing 0 7]"
} else {
  pass scan "scan_in and scan_out \[[expr { $chains - 1 }]:0\], scan_en and test_mode present"
}
# Chains: follow each of the level's own chains from its scan_in port
# through the SI pins to its scan_out port
source $::env(FLOW_LIB)/scan_clock.tcl
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
  }
}
switch -- $design {
  cqe_top { set own_chains {20 clk 21 ring_clk} }
  default { set own_chains {0 clk 1 clk 2 clk 3 ring_clk} }
}
if { [llength $scan_flops] == 0 } {
  note chains "no scan flops yet: chain order, length and clock domains are not checked"
} else {
  set on_chain [dict create]
  set lengths [dict create]
  foreach {index clock} $own_chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set wrong_clock 0
    set ended 0
    while { $length <= [llength $scan_flops] } {
      # Nets that buffers from repair add to the chain
      set nets [list $net]
      for { set k 0 } { $k < [llength $nets] && $k < 64 } { incr k } {
        foreach iterm [[lindex $nets $k] getITerms] {
          if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set next ""
      foreach candidate $nets {
        foreach bterm [$candidate getBTerms] {
          if { [$bterm getName] eq "scan_out\[$index\]" } {
            set ended 1
          }
        }
        foreach iterm [$candidate getITerms] {
          if { [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
            set next [$iterm getInst]
          }
        }
      }
      if { $ended || $next eq "" } {
        break
      }
      incr length
      dict set on_chain [$next getName] $index
      if { [clock_port [[$next findITerm CLK] getNet]] ne $clock } {
        incr wrong_clock
      }
      set net [[$next findITerm QN] getNet]
    }
    dict set lengths $index $length
    if { !$ended } {
      fail chains "chain $index stops after $length flops without reaching scan_out\[$index\]"
    } elseif { $wrong_clock > 0 } {
      fail chains "chain $index has $wrong_clock flops off $clock"
    } else {
      pass chains "chain $index on $clock, $length flops"
    }
  }
  set off_chain [expr { [llength $scan_flops] - [dict size $on_chain] }]
  if { $off_chain > 0 } {
    fail chains "$off_chain of [llength $scan_flops] scan flops are on no chain"
  } else {
    pass chains "every one of [llength $scan_flops] scan flops is on a chain"
  }
  set clk_lengths {}
  foreach {index clock} $own_chains {
    if { $clock eq "clk" } {
      lappend clk_lengths [dict get $lengths $index]
    }
  }
  set spread [expr { [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] }]
  if { $spread > 1 } {
    fail chains "clk chain lengths $clk_lengths differ by $spread"
  } else {
    pass chains "clk chain lengths $clk_lengths"
  }
}

puts ""
if { $failures > 0 } {
  puts "check_floorplan: $design FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $design passed"
