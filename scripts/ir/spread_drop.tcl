# Top drop with spread partition currents

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]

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

proc setting { name } {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc require_number { name value } {
  if { ![string is double -strict $value] || $value < 0 } {
    fail "$name is '$value', not a number"
  }
  return $value
}

proc inputs { args } {
  if { [catch { exec python3 $::project_dir/scripts/ir/inputs.py {*}$args } output] } {
    fail "[regsub {^FAIL: } [string trim $output] {}] (inputs.py $args)"
  }
  return [split [string trim $output] "\n"]
}

set out_dir [setting IR_OUT]
set model [setting IR_MODEL]
set supply [setting IR_SUPPLY_V]
set top_limit [setting IR_TOP_LIMIT_PCT]
set total_limit [setting IR_TOTAL_LIMIT_PCT]
set failures {}
file mkdir $out_dir

if { $model ni {spread concentrated} } {
  fail "IR_MODEL is '$model', expected spread or concentrated"
}
foreach name {IR_SUPPLY_V IR_TOP_LIMIT_PCT IR_TOTAL_LIMIT_PCT IR_SINK_PITCH_UM} {
  require_number $name [setting $name]
}

# Partition levels
set levels [dict create \
  cqe_slice [dict create results [setting SLICE_RESULTS] own [setting SLICE_OWN_DROP_PCT]] \
  cqe_seq [dict create results [setting SEQ_RESULTS] own [setting SEQ_OWN_DROP_PCT]]]

# Read the bump points
set config [require_file [setting IR_CONFIG]]
set bumps [dict create VDD {} VSS {}]
foreach line [inputs bumps $config $project_dir] {
  if { ![regexp {^(VDD|VSS) (\S+) (\S+) (\S+)$} $line -> net layer x y]
       || ![string is double -strict $x] || ![string is double -strict $y] } {
    fail "unparsed bump line '$line'"
  }
  dict lappend bumps $net [list $layer $x $y]
}
puts "Bumps from $config: [llength [dict get $bumps VDD]] VDD, [llength [dict get $bumps VSS]] VSS"

# Read the top layout
set top_results [setting TOP_RESULTS]
set odb_file [require_file $top_results/6_final.odb]
puts "Reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
if { [$block getName] ne "cqe_top" } {
  fail "$odb_file holds [$block getName], not cqe_top"
}

# Find the partitions
set partitions [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set level [$master getName]
  if { ![dict exists $levels $level] } {
    fail "[$inst getName] is a $level, which has no results folder here"
  }
  dict set partitions [$inst getName] $level
}
if { [dict size $partitions] == 0 } {
  fail "$odb_file places no partitions"
}
puts "Partitions: [join [lmap {inst level} $partitions { format "%s (%s)" $inst $level }] {, }]"

# Read typical Liberty
suppress_message STA 1212
set lib_dir [setting PLATFORM_DIR]/lib/NLDM
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                   OA_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib \
                   SIMPLE_${vt}VT_TT_nldm_211120.lib.gz] {
    read_liberty [require_file $lib_dir/asap7sc7p5t_$group]
  }
}
foreach level [lsort -unique [dict values $partitions]] {
  read_liberty [require_file [dict get $levels $level results]/${level}_typical.lib]
}

# Refuse cells without a power view
set missing {}
set used [dict create]
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] 1
}
foreach name [dict keys $used] {
  if { ![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [llength [get_lib_cells -quiet */$name]] == 0 } {
    lappend missing $name
  }
}
if { [llength $missing] } {
  fail "cqe_top uses cells without Liberty: [join $missing {, }]"
}

# Read constraints and parasitics
read_sdc [require_file $top_results/6_final.sdc]
set_propagated_clock [all_clocks]
set spef_file [require_file $top_results/6_final.spef]
puts "Reading $spef_file"
sta::redirect_string_begin
set failed [catch { read_spef $spef_file } message]
set log [sta::redirect_string_end]
if { $failed } {
  fail "read_spef $spef_file: $message"
}
set unmatched [regexp -all -line {not found} $log]
if { $unmatched } {
  fail "$spef_file names $unmatched nets or pins that cqe_top does not have"
}

# Power of the top's own cells
# PSM adds a user power to the Liberty power of the same instance, so an
# abstract that drew power in Liberty would be counted twice.
set scene [sta::cmd_scene]
set top_power [lindex [sta::design_power $scene] 3]
require_number "top cell power" $top_power
dict for {inst level} $partitions {
  set abstract_power [lindex [sta::instance_power [get_cells $inst] $scene] 3]
  if { $abstract_power > 1e-9 } {
    fail "the $level abstract of $inst draws [format %.3g $abstract_power] W in Liberty"
  }
}
puts [format "Top cells: %.3f mW at the typical corner, default activity" [expr { $top_power * 1e3 }]]

# Power of each partition
set partition_source [setting IR_PARTITION_POWER]
set level_power [dict create]
foreach level [lsort -unique [dict values $partitions]] {
  switch $partition_source {
    layout {
      set path [require_file [setting IR_POWER_DIR]/$level.power]
      set how "report_power on its own 6_final.odb and SPEF, typical corner, default activity ($path)"
      set stream [open $path]
      set lines [split [string trim [read $stream]] "\n"]
      close $stream
    }
    signoff {
      set path [require_file [setting IR_SIGNOFF_DIR]/$level/report.json]
      set how "power_mw of its sign-off report, workload activity ($path)"
      set lines [inputs power $path [dict get $levels $level results]/6_final.odb]
    }
    default {
      fail "IR_PARTITION_POWER is '$partition_source', expected layout or signoff"
    }
  }
  set total ""
  set source ""
  foreach line $lines {
    regexp {^total_mw (\S+)$} $line -> total
    regexp {^database (\S+)$} $line -> source
  }
  set layout [file normalize [dict get $levels $level results]/6_final.odb]
  if { $partition_source eq "layout" && [file normalize $source] ne $layout } {
    fail "$path was made from '$source', not $layout"
  }
  require_number "$level power in $path" $total
  if { $total <= 0 } {
    fail "$level power in $path is $total mW"
  }
  dict set level_power $level [dict create mw $total how $how]
  puts [format "%s: %.3f mW, %s" $level $total $how]
}

# Own drop of each partition
# Without a given figure, take the level's sign-off report when it was made on
# this layout, or else the own session's solve scaled to the power used here.
set own_drop [dict create]
foreach level [lsort -unique [dict values $partitions]] {
  set given [dict get $levels $level own]
  if { $given ne "" } {
    require_number "$level own drop" $given
    dict set own_drop $level [dict create VDD $given VSS $given how "given, both rails"]
    continue
  }
  set report [setting IR_SIGNOFF_DIR]/$level/report.json
  set layout [dict get $levels $level results]/6_final.odb
  set figures [dict create]
  set refused "$report is missing"
  if { [file readable $report] } {
    if { [catch { exec python3 $project_dir/scripts/ir/inputs.py own_drop $report $layout } output] } {
      set refused [string trim [regsub {^FAIL: } [string trim $output] ""]]
    } else {
      dict set figures how "its sign-off report ($report)"
      foreach line [split [string trim $output] "\n"] {
        if { ![regexp {^(VDD|VSS) (\S+)$} $line -> net value] } {
          fail "unparsed own drop line '$line'"
        }
        dict set figures $net [require_number "$level own drop on $net" $value]
      }
    }
  }
  if { ![dict exists $figures how] } {
    set path [setting IR_POWER_DIR]/$level.power
    if { ![file readable $path] } {
      fail "no own drop for $level: $refused, and $path is missing"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    if { ![regexp -line {^database (\S+)$} $text -> source]
         || [file normalize $source] ne [file normalize $layout] } {
      fail "no own drop for $level: $refused, and $path is not from $layout"
    }
    if { ![regexp -line {^total_mw (\S+)$} $text -> session_mw]
         || ![regexp -line {^own_VDD_pct (\S+)$} $text -> own_vdd]
         || ![regexp -line {^own_VSS_pct (\S+)$} $text -> own_vss] } {
      fail "no own drop for $level: $refused, and $path holds no solve of its own grid"
    }
    set scale [expr { [dict get $level_power $level mw] / $session_mw }]
    dict set figures VDD [expr { $own_vdd * $scale }]
    dict set figures VSS [expr { $own_vss * $scale }]
    dict set figures how [format "solved in its own session at %.2f mW and scaled to %.2f mW (%s)" \
      $session_mw [dict get $level_power $level mw] $refused]
  }
  dict set own_drop $level $figures
}
dict for {level figures} $own_drop {
  puts [format "%s own drop: VDD %.3f%%, VSS %.3f%%, %s" $level \
    [dict get $figures VDD] [dict get $figures VSS] [dict get $figures how]]
}

# Metal resistance as the flow's final report sets it
source [require_file [setting PLATFORM_DIR]/setRC.tcl]
source [require_file [setting IR_FINAL_PRE]]

# Write the bump points as voltage sources
# PSM feeds each point, which has no size, at the nearest node of the rail's
# top layer, whatever shape it is on. So each point must lie on a shape of its
# own rail, on that top layer.
set source_files [dict create]
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if { $db_net eq "NULL" } {
    fail "cqe_top has no net $net"
  }
  set shapes {}
  set top_layer ""
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { $top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel] } {
        set top_layer $layer
      }
    }
  }
  if { $top_layer eq "" } {
    fail "cqe_top has no $net grid"
  }
  set voltage [expr { $net eq "VDD" ? $supply : 0.0 }]
  set path $out_dir/$net.vsrc
  set stream [open $path w]
  foreach bump [dict get $bumps $net] {
    lassign $bump layer x y
    if { $layer ne [$top_layer getName] } {
      close $stream
      fail "the $net bump at ($x, $y) is on $layer, but the $net grid ends on [$top_layer getName]"
    }
    set px [expr { round($x * $dbu) }]
    set py [expr { round($y * $dbu) }]
    set landed 0
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if { $shape_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1 } {
        set landed 1
        break
      }
    }
    if { !$landed } {
      close $stream
      fail "the $net bump at ($x, $y) on $layer lands on no $net shape of that layer"
    }
    puts $stream "$x,$y,0,$voltage"
  }
  close $stream
  dict set source_files $net $path
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# A point of a partition in the top's coordinates
proc to_top { inst x y } {
  lassign [$inst getOrigin] origin_x origin_y
  switch [$inst getOrient] {
    R0 { set point [list $x $y] }
    R90 { set point [list [expr { -$y }] $x] }
    R180 { set point [list [expr { -$x }] [expr { -$y }]] }
    R270 { set point [list $y [expr { -$x }]] }
    MY { set point [list [expr { -$x }] $y] }
    MX { set point [list $x [expr { -$y }]] }
    MXR90 { set point [list $y $x] }
    MYR90 { set point [list [expr { -$y }] [expr { -$x }]] }
    default { fail "[$inst getName] has orientation [$inst getOrient]" }
  }
  return [list [expr { [lindex $point 0] + $origin_x }] [expr { [lindex $point 1] + $origin_y }]]
}

# Supply pin shapes of a partition: layer, box in the top, box in the partition
proc pin_shapes { inst net } {
  set iterm [$inst findITerm $net]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net } {
    fail "[$inst getName] has no $net pin on net $net"
  }
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box isVia] } {
        continue
      }
      set own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign [to_top $inst [$box xMin] [$box yMin]] ax ay
      lassign [to_top $inst [$box xMax] [$box yMax]] bx by
      lappend shapes [list [$box getTechLayer] \
        [list [expr { min($ax, $bx) }] [expr { min($ay, $by) }] [expr { max($ax, $bx) }] [expr { max($ay, $by) }]] $own]
    }
  }
  if { [llength $shapes] == 0 } {
    fail "[$inst getName] has no $net pin shapes"
  }
  return $shapes
}

# Partition currents
set spread [setting IR_SPREAD]
set sinks [dict create]
set sink_count [dict create VDD 0 VSS 0]
if { $model eq "concentrated" } {
  # One node per partition at the middle of its pins, as the sign-off run models it
  dict for {inst level} $partitions {
    set_pdnsim_inst_power -inst $inst -power [expr { [dict get $level_power $level mw] * 1e-3 }]
  }
} else {
  # Disconnect each partition from the grid, keep its pins as top metal and
  # hang current sinks along them. Left connected, the partition's single pin
  # node would tie all of its pin shapes together through PSM's terminal links.
  set pitch [expr { round([setting IR_SINK_PITCH_UM] * $dbu) }]
  if { $pitch <= 0 } {
    fail "IR_SINK_PITCH_UM must be positive"
  }
  if { $spread ni {uniform layout} } {
    fail "IR_SPREAD is '$spread', expected uniform or layout"
  }

  # Power share along each pin from the partition's own cells
  set maps [dict create]
  if { $spread eq "layout" } {
    foreach level [lsort -unique [dict values $partitions]] {
      set path [require_file [setting IR_POWER_DIR]/$level.map]
      set stream [open $path]
      while { [gets $stream line] >= 0 } {
        if { [string match "#*" $line] } {
          continue
        }
        if { ![regexp {^(VDD|VSS) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (\d+) (\d+) (\S+)$} $line \
               -> net x0 y0 x1 y1 from to share] || ![string is double -strict $share] } {
          close $stream
          fail "unparsed line in $path: $line"
        }
        dict lappend maps [list $level $net [list $x0 $y0 $x1 $y1]] [list $from $to $share]
      }
      close $stream
      puts "Read the power share along the pins of $level from $path"
    }
  }

  # Sink cells, one per rail, layer and pin width, read as LEF so that the
  # timing network knows them. Masters made straight in odb crash it.
  set sink_masters [dict create]
  dict for {inst_name level} $partitions {
    foreach net {VDD VSS} {
      foreach shape [pin_shapes [$block findInst $inst_name] $net] {
        lassign $shape layer box
        lassign $box x0 y0 x1 y1
        set side [expr { min($x1 - $x0, $y1 - $y0) }]
        dict set sink_masters SINK_${net}_[$layer getName]_$side [list $net [$layer getName] $side]
      }
    }
  }
  set lef_file $out_dir/sinks.lef
  set lef [open $lef_file w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $lef "UNITS\n  DATABASE MICRONS [expr { int($dbu) }] ;\nEND UNITS"
  dict for {master_name figures} $sink_masters {
    lassign $figures net layer_name side
    set size [format %.4f [expr { $side / $dbu }]]
    puts $lef "MACRO $master_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr { $net eq "VDD" ? "POWER" : "GROUND" }] ;"
    puts $lef "    PORT\n      LAYER $layer_name ;\n        RECT 0 0 $size $size ;\n    END\n  END $net"
    puts $lef "END $master_name"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $lef_file

  dict for {inst_name level} $partitions {
    set inst [$block findInst $inst_name]
    set watts [expr { [dict get $level_power $level mw] * 1e-3 }]
    foreach net {VDD VSS} {
      set db_net [$block findNet $net]
      set shapes [pin_shapes $inst $net]

      # Copy the pins into the top as wires
      set swire [odb::dbSWire_create $db_net ROUTED]
      set length 0
      foreach shape $shapes {
        lassign $shape layer box
        lassign $box x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
        incr length [expr { max($x1 - $x0, $y1 - $y0) }]
      }
      [$inst findITerm $net] disconnect

      set pin_map [dict create]
      dict for {key entries} $maps {
        lassign $key map_level map_net own
        if { $map_level eq $level && $map_net eq $net } {
          dict set pin_map $own $entries
        }
      }
      if { $spread eq "layout" && [dict size $pin_map] == 0 } {
        fail "the map of $level has no $net entries"
      }
      set placed_share 0.0
      foreach shape $shapes {
        lassign $shape layer box own
        lassign $box x0 y0 x1 y1
        set horizontal [expr { ($x1 - $x0) >= ($y1 - $y0) }]
        set span [expr { $horizontal ? $x1 - $x0 : $y1 - $y0 }]
        set side [expr { $horizontal ? $y1 - $y0 : $x1 - $x0 }]
        set master [[ord::get_db] findMaster SINK_${net}_[$layer getName]_$side]
        if { $master eq "NULL" } {
          fail "sink cell SINK_${net}_[$layer getName]_$side was not read from $lef_file"
        }
        set count [expr { max(1, int(ceil(double($span) / $pitch))) }]
        set step [expr { double($span) / $count }]

        # Power of each sink: by length, or by the map's bins that fall in its step
        set shares {}
        if { $spread eq "uniform" } {
          for { set k 0 } { $k < $count } { incr k } {
            lappend shares [expr { $step / $length }]
          }
        } else {
          for { set k 0 } { $k < $count } { incr k } {
            lappend shares 0.0
          }
          if { [dict exists $pin_map $own] } {
            lassign $own own_x0 own_y0 own_x1 own_y1
            set own_horizontal [expr { ($own_x1 - $own_x0) >= ($own_y1 - $own_y0) }]
            foreach entry [dict get $pin_map $own] {
              lassign $entry from to share
              set middle [expr { ($from + $to) / 2.0 }]
              if { $own_horizontal } {
                set point [to_top $inst [expr { $own_x0 + $middle }] [expr { ($own_y0 + $own_y1) / 2.0 }]]
              } else {
                set point [to_top $inst [expr { ($own_x0 + $own_x1) / 2.0 }] [expr { $own_y0 + $middle }]]
              }
              set along [expr { $horizontal ? [lindex $point 0] - $x0 : [lindex $point 1] - $y0 }]
              set k [expr { min($count - 1, max(0, int($along / $step))) }]
              lset shares $k [expr { [lindex $shares $k] + $share }]
            }
            dict unset pin_map $own
          }
        }

        # Sinks at the middle of each step
        for { set k 0 } { $k < $count } { incr k } {
          set along [expr { round(($k + 0.5) * $step) }]
          if { $horizontal } {
            set x [expr { $x0 + $along - $side / 2 }]
            set y $y0
          } else {
            set x $x0
            set y [expr { $y0 + $along - $side / 2 }]
          }
          set index [dict get $sink_count $net]
          set name spread_sink_${net}_$index
          dict incr sink_count $net
          if { [$block findInst $name] ne "NULL" } {
            fail "cqe_top already has an instance $name"
          }
          set sink [odb::dbInst_create $block $master $name]
          $sink setOrigin $x $y
          $sink setPlacementStatus FIRM
          [$sink findITerm $net] connect $db_net
          set share [lindex $shares $k]
          set placed_share [expr { $placed_share + $share }]
          set_pdnsim_inst_power -inst $name -power [expr { $watts * $share }]
          dict set sinks $name $inst_name
        }
      }
      if { [dict size $pin_map] } {
        fail "the map of $level names $net pins that the $level abstract does not have: [lindex [dict keys $pin_map] 0]"
      }
      if { abs($placed_share - 1.0) > 1e-6 } {
        fail [format "the sinks of %s on %s carry %.6f of its power" $inst_name $net $placed_share]
      }
    }
  }
  puts [format "Sinks every %.3f um or less, %s along the pins: %d on VDD, %d on VSS" \
    [expr { $pitch / $dbu }] [expr { $spread eq "uniform" ? "power by length" : "power by the partition's cells" }] \
    [dict get $sink_count VDD] [dict get $sink_count VSS]]
}

# Expected PSM total
set expected_power $top_power
dict for {inst level} $partitions {
  set expected_power [expr { $expected_power + [dict get $level_power $level mw] * 1e-3 }]
}

# Solve each rail
set results [dict create]
foreach net {VDD VSS} {
  puts "Solving $net ($model partition currents)"
  set voltage_file $out_dir/$net.voltage.csv
  file delete -force $voltage_file
  set started [clock seconds]
  set failed [catch {
    tee -variable psm_log -quiet [list analyze_power_grid -net $net \
      -vsrc [dict get $source_files $net] -voltage_file $voltage_file]
  } message]
  set stream [open $out_dir/$net.psm.log w]
  puts $stream [expr { [info exists psm_log] ? $psm_log : "" }]
  close $stream
  if { $failed } {
    fail "analyze_power_grid on $net: $message"
  }
  puts [format "%s solved in %d s" $net [expr { [clock seconds] - $started }]]
  foreach line [split $psm_log "\n"] {
    if { [regexp {\[(WARNING|ERROR) PSM-} $line] } {
      fail "PSM on $net: $line"
    }
  }
  if { ![regexp "All shapes on net $net are connected" $psm_log] } {
    fail "PSM did not report $net as connected, see $out_dir/$net.psm.log"
  }
  if { ![regexp -line {^Total power\s*:\s*(\S+) W$} $psm_log -> psm_power]
       || ![regexp -line {^Worstcase IR drop:\s*(\S+) V$} $psm_log -> psm_worst]
       || ![string is double -strict $psm_power] || ![string is double -strict $psm_worst] } {
    fail "no power or worst drop in the PSM report of $net, see $out_dir/$net.psm.log"
  }

  # Compare at the three digits PSM prints
  if { abs($psm_power - $expected_power) > 0.01 * $expected_power } {
    fail [format "PSM draws %.4g W on %s, expected %.4g W" $psm_power $net $expected_power]
  }

  # Read the node voltages of every instance
  set stream [open [require_file $voltage_file]]
  set header [gets $stream]
  if { $header ne "Instance,Terminal,Layer,X location,Y location,Voltage" } {
    close $stream
    fail "$voltage_file starts with '$header'"
  }
  set worst [dict create drop -1]
  set at_partition [dict create]
  set seen 0
  while { [gets $stream line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] != 6 } {
      close $stream
      fail "unparsed line in $voltage_file: $line"
    }
    lassign $fields name terminal layer x y node_voltage
    if { ![string is double -strict $x] || ![string is double -strict $y]
         || ![string is double -strict $node_voltage] } {
      close $stream
      fail "unparsed line in $voltage_file: $line"
    }
    set drop [expr { $net eq "VDD" ? $supply - $node_voltage : $node_voltage }]
    set owner ""
    if { [dict exists $sinks $name] } {
      set owner [dict get $sinks $name]
      incr seen
    } elseif { [dict exists $partitions $name] } {
      set owner $name
    }
    set where [dict create drop $drop name $name x $x y $y owner $owner]
    if { $drop > [dict get $worst drop] } {
      set worst $where
    }
    if { $owner ne "" } {
      if { ![dict exists $at_partition $owner] } {
        dict set at_partition $owner [dict create drop -1 sum 0.0 nodes 0]
      }
      set record [dict get $at_partition $owner]
      dict set record sum [expr { [dict get $record sum] + $drop }]
      dict incr record nodes
      if { $drop > [dict get $record drop] } {
        dict set record drop $drop
        dict set record x $x
        dict set record y $y
      }
      dict set at_partition $owner $record
    }
  }
  close $stream
  if { $model eq "spread" && $seen != [dict get $sink_count $net] } {
    fail "$voltage_file lists $seen of [dict get $sink_count $net] sinks on $net"
  }
  dict for {inst level} $partitions {
    if { ![dict exists $at_partition $inst] } {
      fail "$voltage_file has no node of $inst on $net"
    }
  }
  dict set results $net [dict create worst $worst psm_worst $psm_worst psm_power $psm_power \
                          partitions $at_partition]
}

# Report
proc pct { volts } {
  return [expr { 100.0 * $volts / $::supply }]
}

set report $out_dir/report.rpt
set report_stream [open $report w]
proc say { line } {
  puts $line
  puts $::report_stream $line
}

say "Top static drop, $model partition currents[expr { $model eq "spread" ? " ($spread)" : "" }]"
say "Database: $odb_file"
say "Bumps: [llength [dict get $bumps VDD]] VDD and [llength [dict get $bumps VSS]] VSS points from $config"
say "Supply: $supply V; metal: platform setRC.tcl and [setting IR_FINAL_PRE]"
if { $model eq "spread" } {
  say [format "Partition currents: %d sinks on VDD and %d on VSS along the partitions' supply pins, at most %.3f um apart" \
    [dict get $sink_count VDD] [dict get $sink_count VSS] [expr { $pitch / $dbu }]]
  if { $spread eq "uniform" } {
    say "  each sink draws its partition's power in proportion to the pin length it stands for"
  } else {
    say "  each sink draws the power of the partition's cells under its stretch of pin (its own session's map)"
  }
} else {
  say "Partition currents: one node per partition, as PSM ties its pin shapes"
}
say ""
say "Power"
say [format "  %-10s %9.3f mW  OpenSTA on the top's 6_final.odb and SPEF, typical Liberty, default activity" \
  "top cells" [expr { $top_power * 1e3 }]]
dict for {level figures} $level_power {
  say [format "  %-10s %9.3f mW  each, %s" $level [dict get $figures mw] [dict get $figures how]]
}
say [format "  %-10s %9.3f mW  PSM reads %.4g W on VDD and %.4g W on VSS" total [expr { $expected_power * 1e3 }] \
  [dict get $results VDD psm_power] [dict get $results VSS psm_power]]
say ""
say "Own drop of each partition's grid"
dict for {level figures} $own_drop {
  say [format "  %-10s VDD %.3f%%, VSS %.3f%%  %s" $level [dict get $figures VDD] [dict get $figures VSS] \
    [dict get $figures how]]
}
say ""
say "Worst drop per rail (limit $top_limit%)"
foreach net {VDD VSS} {
  set worst [dict get $results $net worst]
  set drop [expr { max([dict get $worst drop], [dict get $results $net psm_worst]) }]
  if { [dict get $worst owner] eq "" } {
    set place "cell [dict get $worst name]"
  } elseif { $model eq "spread" } {
    set place "a supply pin of [dict get $worst owner]"
  } else {
    set place "the node of [dict get $worst owner]"
  }
  say [format "  %s %6.2f mV %5.2f%%  at %s (%.3f, %.3f); PSM's worst node %.3g V" $net [expr { $drop * 1e3 }] \
    [pct $drop] $place [dict get $worst x] [dict get $worst y] [dict get $results $net psm_worst]]
  if { [pct $drop] > $top_limit } {
    lappend failures [format "top drop on %s %.2f%% over %s%%" $net [pct $drop] $top_limit]
  }
}
say ""
say "Drop at each partition (top worst and mean over its nodes, plus its own grid's drop; limit $total_limit%)"
say [format "  %-9s %-4s %9s %8s %8s %8s %8s  %s" partition rail top_mV top_pct mean_pct own_pct sum_pct worst_at]
dict for {inst level} $partitions {
  foreach net {VDD VSS} {
    set record [dict get $results $net partitions $inst]
    set top [dict get $record drop]
    set mean [expr { [dict get $record sum] / [dict get $record nodes] }]
    set own [dict get $own_drop $level $net]
    set sum [expr { [pct $top] + $own }]
    say [format "  %-9s %-4s %9.2f %8.3f %8.3f %8.3f %8.3f  (%.3f, %.3f)" $inst $net [expr { $top * 1e3 }] \
      [pct $top] [pct $mean] $own $sum [dict get $record x] [dict get $record y]]
    if { $sum > $total_limit } {
      lappend failures [format "%s on %s: top %.2f%% plus own %.2f%% is %.2f%%, over %s%%" \
        $inst $net [pct $top] $own $sum $total_limit]
    }
  }
}
say ""
if { [llength $failures] } {
  foreach failure $failures {
    say "FAIL: $failure"
  }
} else {
  say "PASS: top drop within $top_limit% and each partition's total within $total_limit% on both rails"
}
close $stream
puts "Report: $report"
exit [expr { [llength $failures] ? 1 : 0 }]
