# Partition power at the typical corner

set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM_DIR)
set power_file $::env(POWER_FILE)
set map_file $::env(MAP_FILE)
set bin_um $::env(MAP_BIN_UM)

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

proc require_file { path } {
  if { ![file readable $path] } {
    fail "$path is missing"
  }
  return $path
}

if { ![string is double -strict $bin_um] || $bin_um <= 0 } {
  fail "MAP_BIN_UM is '$bin_um', not a positive number"
}

# Read the layout
set odb_file [require_file $results/6_final.odb]
puts "Reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
if { [$block getName] ne $level } {
  fail "$odb_file holds [$block getName], not $level"
}

# Read typical Liberty
# The SRAMs ship one typical view next to the standard cells.
suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                   OA_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib \
                   SIMPLE_${vt}VT_TT_nldm_211120.lib.gz] {
    read_liberty [require_file $lib_dir/asap7sc7p5t_$group]
  }
}
set used [dict create]
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [[$inst getMaster] isBlock]
}
dict for {name is_block} $used {
  if { $is_block } {
    read_liberty [require_file $lib_dir/$name.lib]
  }
}

# Refuse cells without a power view
# Taps, fill and decap have no Liberty and draw nothing here.
set missing {}
foreach name [dict keys $used] {
  if { ![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [llength [get_lib_cells -quiet */$name]] == 0 } {
    lappend missing $name
  }
}
if { [llength $missing] } {
  fail "$level uses cells without Liberty: [join $missing {, }]"
}

# Read constraints and parasitics
read_sdc [require_file $results/6_final.sdc]
set_propagated_clock [all_clocks]
set spef_file [require_file $results/6_final.spef]
puts "Reading $spef_file"
sta::redirect_string_begin
set failed [catch { read_spef $spef_file } message]
set log [sta::redirect_string_end]
if { $failed } {
  fail "read_spef $spef_file: $message"
}
set unmatched [regexp -all -line {not found} $log]
if { $unmatched } {
  fail "$spef_file names $unmatched nets or pins that $level does not have"
}

# Report power with the default activity
report_power
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
if { ![string is double -strict $total] || $total <= 0 } {
  fail "no total power for $level"
}

# Supply pin rows of each rail
# Each cell's power goes to the rows whose half pitch band it covers, spread
# along each row over the cell's width, in bins of MAP_BIN_UM.
set bin [expr { max(1, round($bin_um * $dbu)) }]
set rows [dict create]
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if { $db_net eq "NULL" } {
    fail "$level has no net $net"
  }
  set boxes {}
  foreach bterm [$db_net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if { [llength $boxes] == 0 } {
    fail "$level has no $net pin shapes"
  }
  set horizontal [expr { [lindex $boxes 0 2] - [lindex $boxes 0 0] >= [lindex $boxes 0 3] - [lindex $boxes 0 1] }]
  set net_rows {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { ($x1 - $x0 >= $y1 - $y0) != $horizontal } {
      fail "$level has $net pins in both directions"
    }
    if { $horizontal } {
      lappend net_rows [list [expr { ($y0 + $y1) / 2.0 }] $x0 $x1 $box]
    } else {
      lappend net_rows [list [expr { ($x0 + $x1) / 2.0 }] $y0 $y1 $box]
    }
  }
  set net_rows [lsort -real -index 0 $net_rows]
  for { set i 1 } { $i < [llength $net_rows] } { incr i } {
    if { [lindex $net_rows $i 0] == [lindex $net_rows [expr { $i - 1 }] 0] } {
      fail "$level has two $net pins on one line, which the row bands cannot tell apart"
    }
  }
  dict set rows $net [dict create horizontal $horizontal rows $net_rows]
}

# Share of the rail's power in each bin
set weights [dict create]
set counted 0.0
foreach cell [get_cells *] {
  set power [lindex [sta::instance_power $cell $scene] 3]
  if { $power <= 0 } {
    continue
  }
  set counted [expr { $counted + $power }]
  set box [[sta::sta_to_db_inst $cell] getBBox]
  foreach net {VDD VSS} {
    set horizontal [dict get $rows $net horizontal]
    set net_rows [dict get $rows $net rows]
    if { $horizontal } {
      lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across0 across1 along0 along1
    } else {
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across0 across1 along0 along1
    }
    set last [expr { [llength $net_rows] - 1 }]
    for { set i 0 } { $i <= $last } { incr i } {
      lassign [lindex $net_rows $i] centre start end pin
      set low [expr { $i == 0 ? -1e18 : ($centre + [lindex $net_rows [expr { $i - 1 }] 0]) / 2.0 }]
      set high [expr { $i == $last ? 1e18 : ($centre + [lindex $net_rows [expr { $i + 1 }] 0]) / 2.0 }]
      if { $across1 > $across0 } {
        set share [expr { (min($across1, $high) - max($across0, $low)) / double($across1 - $across0) }]
      } else {
        set share [expr { $across0 >= $low && $across0 < $high ? 1.0 : 0.0 }]
      }
      if { $share <= 0 } {
        continue
      }
      set from [expr { min(max($along0, $start), $end) }]
      set to [expr { min(max($along1, $start), $end) }]
      set first [expr { min(int(($from - $start) / $bin), ($end - $start - 1) / $bin) }]
      set final [expr { min(int(($to - $start) / $bin), ($end - $start - 1) / $bin) }]
      for { set k $first } { $k <= $final } { incr k } {
        if { $to > $from } {
          set part [expr { (min($to, $start + ($k + 1) * $bin) - max($from, $start + $k * $bin)) / double($to - $from) }]
        } else {
          set part 1.0
        }
        if { $part > 0 } {
          dict set weights $net $pin $k [expr { ([dict exists $weights $net $pin $k] ? [dict get $weights $net $pin $k] : 0.0) \
                                              + $power * $share * $part }]
        }
      }
    }
  }
}
if { abs($counted - $total) > 1e-3 * $total } {
  fail [format "the cells of %s add up to %.4g W, the design to %.4g W" $level $counted $total]
}

# Write the map
set stream [open $map_file w]
puts $stream "# NET x0 y0 x1 y1 (pin, dbu) BIN_START BIN_END (dbu along the pin) SHARE"
foreach net {VDD VSS} {
  set sum 0.0
  dict for {pin bins} [dict get $weights $net] {
    lassign $pin x0 y0 x1 y1
    set start [expr { [dict get $rows $net horizontal] ? $x0 : $y0 }]
    set end [expr { [dict get $rows $net horizontal] ? $x1 : $y1 }]
    foreach k [lsort -integer [dict keys $bins]] {
      set share [expr { [dict get $bins $k] / $counted }]
      set sum [expr { $sum + $share }]
      puts $stream [format "%s %d %d %d %d %d %d %.6e" $net $x0 $y0 $x1 $y1 \
        [expr { $k * $bin }] [expr { min(($k + 1) * $bin, $end - $start) }] $share]
    }
  }
  if { abs($sum - 1.0) > 1e-6 } {
    close $stream
    fail [format "the %s map of %s sums to %.6f" $net $level $sum]
  }
}
close $stream

# Own grid's drop, fed at every supply pin, at this power
set own_drop {}
if { [info exists ::env(OWN_DROP)] && $::env(OWN_DROP) } {
  source [require_file $platform_dir/setRC.tcl]
  set supply $::env(SUPPLY_V)
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net {VDD VSS} {
    puts "Solving $level's own $net grid"
    set failed [catch { tee -variable psm_log -quiet [list analyze_power_grid -net $net] } message]
    if { $failed } {
      fail "analyze_power_grid on $level $net: $message"
    }
    puts $psm_log
    if { [regexp {\[(WARNING|ERROR) PSM-} $psm_log] } {
      fail "PSM warned on $level $net"
    }
    if { ![regexp -line {^Worstcase IR drop:\s*(\S+) V$} $psm_log -> worst] || ![string is double -strict $worst] } {
      fail "no worst drop in the PSM report of $level $net"
    }
    lappend own_drop [format "own_%s_pct %.4f" $net [expr { 100.0 * $worst / $supply }]]
  }
}

set stream [open $power_file w]
puts $stream "level $level"
puts $stream "database $odb_file"
puts $stream "activity default"
puts $stream "corner typical"
puts $stream [format "total_mw %.4f" [expr { $total * 1e3 }]]
foreach line $own_drop {
  puts $stream $line
}
close $stream
puts [format "%s: %.3f mW at the typical corner, default activity; map in %s" $level [expr { $total * 1e3 }] $map_file]
