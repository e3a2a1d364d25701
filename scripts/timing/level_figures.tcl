# Level figures from the layouts

set stage $::env(STAGE)
set report $::env(REPORT)
set slvt_limit $::env(SLVT_LIMIT_PCT)
set channel_limit $::env(CHANNEL_LIMIT_UM)
set results [dict create \
  cqe_slice $::env(SLICE_RESULTS) cqe_seq $::env(SEQ_RESULTS) cqe_top $::env(TOP_RESULTS)]
set planned_utilization {cqe_slice 54 cqe_seq 52}
set failures {}
file mkdir [file dirname $report]
set stream [open $report w]

proc stop { message } {
  puts "Error: $message"
  exit 1
}

puts $stream "Level figures, stage $stage"
puts $stream "Utilization counts standard cells with taps, without fill and decap, plus macros, over the core."
puts $stream "The SLVT share counts standard cells without taps, fill and decap."

# Cells, areas and Vt of each level
set blocks [dict create]
puts $stream ""
puts $stream [format "%-10s %8s %8s %12s %12s %12s %9s %8s %8s %8s" \
  level cells taps cell_um2 macro_um2 core_um2 util_pct planned slvt_pct limit]
dict for {level folder} $results {
  set path [file join $folder $stage.odb]
  if { ![file readable $path] } {
    stop "$path is missing"
  }
  puts "Reading $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if { [$block getName] ne $level } {
    stop "$path holds [$block getName], not $level"
  }
  dict set blocks $level $block
  set dbu [expr { double([$db getDbuPerMicron]) }]

  set core [$block getCoreArea]
  set core_area [expr { [$core dx] / $dbu * [$core dy] / $dbu }]
  set cells 0
  set taps 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr { [$master getWidth] / $dbu * [$master getHeight] / $dbu }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { [regexp {^(FILLER|DECAP)} $name] } {
      continue
    } elseif { [regexp {^TAPCELL} $name] } {
      incr taps
      set cell_area [expr { $cell_area + $area }]
    } else {
      incr cells
      set cell_area [expr { $cell_area + $area }]
      if { [string match *_ASAP7_75t_SL $name] } {
        incr slvt
      }
    }
  }
  if { $cells == 0 || $core_area <= 0 } {
    stop "$level has no standard cells or no core"
  }
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  set slvt_share [expr { 100.0 * $slvt / $cells }]
  set planned [expr { [dict exists $planned_utilization $level] ? [dict get $planned_utilization $level] : "-" }]
  puts $stream [format "%-10s %8d %8d %12.1f %12.1f %12.1f %9.1f %8s %8.1f %8s" \
    $level $cells $taps $cell_area $macro_area $core_area $utilization $planned $slvt_share $slvt_limit]
  puts [format "%s: %d cells, utilization %.1f%%, SLVT %.1f%%" $level $cells $utilization $slvt_share]
  if { $slvt_share > $slvt_limit } {
    lappend failures [format "%s SLVT %.1f%%" $level $slvt_share]
  }
}
puts $stream "The planned utilization is the starting figure of each partition, shown for reference and not judged."

# Gaps between partitions at the top
# A gap without rows is a plain channel and is judged. A gap with rows is a strip of top logic.
set block [dict get $blocks cqe_top]
set dbu [expr { double([[$block getDataBase] getDbuPerMicron]) }]
set boxes [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] in {cqe_slice cqe_seq} } {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_seq} {
  if { ![dict exists $boxes $name] } {
    stop "cqe_top has no partition $name"
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0) }]
}

# Gap from a to b along one axis, where they face each other and nothing stands between
proc gap { a b axis } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if { $axis eq "x" } {
    if { $bx0 < $ax1 || min($ay1, $by1) <= max($ay0, $by0) } {
      return {}
    }
    return [list $ax1 [expr { max($ay0, $by0) }] $bx0 [expr { min($ay1, $by1) }]]
  }
  if { $by0 < $ay1 || min($ax1, $bx1) <= max($ax0, $bx0) } {
    return {}
  }
  return [list [expr { max($ax0, $bx0) }] $ay1 [expr { min($ax1, $bx1) }] $by0]
}

puts $stream ""
puts $stream [format "%-20s %-12s %9s %-8s %8s  %s" between runs width_um kind limit verdict]
set gaps 0
foreach first [dict keys $boxes] {
  foreach second [dict keys $boxes] {
    if { $first eq $second } {
      continue
    }
    foreach axis {x y} {
      set region [gap [dict get $boxes $first] [dict get $boxes $second] $axis]
      if { $region eq "" } {
        continue
      }
      set blocked 0
      dict for {other box} $boxes {
        if { $other ni [list $first $second] && [overlaps $box $region] } {
          set blocked 1
        }
      }
      if { $blocked } {
        continue
      }
      lassign $region x0 y0 x1 y1
      set width [expr { ($axis eq "x" ? $x1 - $x0 : $y1 - $y0) / $dbu }]
      set runs [expr { $axis eq "x" ? "north-south" : "east-west" }]
      set kind channel
      foreach row $rows {
        if { [overlaps $row $region] } {
          set kind strip
          break
        }
      }
      incr gaps
      if { $kind eq "strip" } {
        set verdict "not judged"
        set limit -
      } elseif { $width > $channel_limit } {
        set verdict FAIL
        set limit $channel_limit
        lappend failures [format "channel %s-%s %.3f um" $first $second $width]
      } else {
        set verdict pass
        set limit $channel_limit
      }
      puts $stream [format "%-20s %-12s %9.3f %-8s %8s  %s" "$first-$second" $runs $width $kind $limit $verdict]
    }
  }
}
if { $gaps == 0 } {
  lappend failures "no gap between partitions found"
}
puts "cqe_top: $gaps gaps between partitions"

puts $stream ""
puts $stream "== result"
if { [llength $failures] } {
  puts $stream "FAIL  [join $failures {, }]"
} else {
  puts $stream "PASS  SLVT share and channel widths within limits"
}
close $stream
puts "Wrote $report"
exit [expr { [llength $failures] ? 1 : 0 }]
