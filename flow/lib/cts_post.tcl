# Clock tree, after the tree builder

# Clock net at the root of a tree buffer, through tree buffers only
proc tree_root { inst } {
  while { [string match "clkbuf_*" [$inst getName]] } {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "" } {
      return [$net getName]
    }
    set inst $driver
  }
  return ""
}

# Hang each SRAM clock pin on the nearest leaf of the register tree that
# comes from the same clock net, so that it sees the flops' insertion delay
set block [ord::get_db_block]
foreach entry $::cqe_macro_clock_pins {
  lassign $entry iterm root_name
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$inst getBBox] xMin] x
    set y [[$inst getBBox] yMin]
  }
  set best ""
  set best_distance 1e30
  foreach candidate [$block getInsts] {
    set name [$candidate getName]
    if { ![string match "clkbuf_*" $name] } {
      continue
    }
    set output [$candidate findITerm Y]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    # Leaf buffers drive flops only
    set leaf 1
    foreach load [[$output getNet] getITerms] {
      if { $load eq $output } {
        continue
      }
      set load_master [[$load getInst] getMaster]
      if { [string match "clkbuf_*" [[$load getInst] getName]] || [string match "ICG*" [$load_master getName]] } {
        set leaf 0
        break
      }
    }
    if { !$leaf } {
      continue
    }
    if { [tree_root $candidate] ne $root_name } {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 950 "No leaf of the $root_name tree for [$inst getName]."
  }
  set leaf_net [[$best findITerm Y] getNet]
  $iterm connect $leaf_net
  puts "[$inst getName]: on [$leaf_net getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}

# Time the ports against the built tree and repair
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report slack and insertion delay
source $::env(FLOW_LIB)/measure.tcl
estimate_parasitics -placement
write_level_summary $::env(REPORTS_DIR)/4_cts_summary.rpt slow
puts [exec cat $::env(REPORTS_DIR)/4_cts_summary.rpt]
