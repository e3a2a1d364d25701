# Level figures

# Area, cell counts and Vt shares of the standard cells
proc cell_figures { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set taps 0
  set vt [dict create L 0 R 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    set name [$master getName]
    if { [string match TAPCELL* $name] } {
      incr taps
      set cell_area [expr { $cell_area + $area }]
      continue
    }
    if { [string match FILLER* $name] || [string match DECAP* $name] } {
      continue
    }
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] } {
      dict incr vt $flavour
    } else {
      dict incr vt other
    }
  }
  return [dict create core_area $core_area cells $cells taps $taps cell_area $cell_area \
    macro_area $macro_area vt $vt]
}

proc write_level_summary { file corner } {
  set figures [cell_figures]
  set cells [dict get $figures cells]
  set vt [dict get $figures vt]
  set utilization [expr { 100.0 * ([dict get $figures cell_area] + [dict get $figures macro_area]) \
    / [dict get $figures core_area] }]
  set stream [open $file w]
  puts $stream "design            [current_design]"
  puts $stream [format "core_area_um2     %.1f" [dict get $figures core_area]]
  puts $stream [format "cell_area_um2     %.1f" [dict get $figures cell_area]]
  puts $stream [format "macro_area_um2    %.1f" [dict get $figures macro_area]]
  puts $stream [format "utilization_pct   %.1f" $utilization]
  puts $stream "cells             $cells"
  puts $stream "taps              [dict get $figures taps]"
  foreach flavour {L R SL other} {
    puts $stream [format "vt_%-6s_pct     %.1f" $flavour \
      [expr { $cells ? 100.0 * [dict get $vt $flavour] / $cells : 0 }]]
  }
  set scene [sta::find_scene $corner]
  puts $stream [format "setup_wns_ps      %.1f" [expr { 1e12 * [sta::worst_slack_scene $scene max] }]]
  puts $stream [format "setup_tns_ps      %.1f" [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }]]

  # Hold at every corner, once the tree is built
  if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    foreach hold_corner $::env(CORNERS) {
      set hold_scene [sta::find_scene $hold_corner]
      puts $stream [format "hold_wns_%-6s_ps %.1f" $hold_corner [expr { 1e12 * [sta::worst_slack_scene $hold_scene min] }]]
      puts $stream [format "hold_tns_%-6s_ps %.1f" $hold_corner [expr { 1e12 * [sta::total_negative_slack_scene_cmd $hold_scene min] }]]
    }
  }
  puts $stream ""
  puts $stream [failing_endpoints_by_module $corner]
  if { [info exists ::clock_tree_built] && $::clock_tree_built && "fast" in $::env(CORNERS) } {
    puts $stream ""
    puts $stream [failing_endpoints_by_module fast min]
  }
  close $stream
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout capacitance} \
    -digits 1 >> $file
}

# Failing setup endpoints counted by register group, the endpoint name with
# its bit and generate indices folded, with the worst slack of each group
proc failing_endpoints_by_module { corner { check max } } {
  utl::redirectStringBegin
  report_checks -path_delay $check -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format end
  set text [utl::redirectStringEnd]
  set counts [dict create]
  set worst [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+\S+\s+\S+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> endpoint slack] } {
      continue
    }
    regsub -all {\\?\[[0-9]+\\?\]} $endpoint {[*]} group
    regsub {[$/].*$} $group {} group
    dict incr counts $group
    if { ![dict exists $worst $group] || $slack < [dict get $worst $group] } {
      dict set worst $group $slack
    }
  }
  set kind [expr { $check eq "max" ? "setup" : "hold at $corner" }]
  set lines [list "failing $kind endpoints by register group (count, worst slack)"]
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend lines [format "  %-48s %6d %8.1f" $group $count [dict get $worst $group]]
  }
  return [join $lines "\n"]
}
