# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" } {
  utl::error FLW 960 "[$block getName] has no scan_en port."
}
set scan_enable_net [$scan_enable getNet]

# Sort the flops
# Both flops of every cqe_sync instance stay plain, so no chain passes
# through a synchronizer.
set synchronizers {}
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^DFFHQN(x[1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt] } {
    continue
  }
  if { [regexp {_sync\.(stage1|q)(\\\[[0-9]+\\\])?\$_DFF_P_$} $name] } {
    lappend synchronizers $name
  } else {
    lappend swaps [list $inst SDFH${drive}_ASAP7_75t_$vt]
  }
}

# Check that each synchronizer has both stages
foreach name $synchronizers {
  regexp {^(.*_sync\.)(stage1|q)(.*)$} $name -> prefix stage suffix
  set partner [expr { $stage eq "q" ? "stage1" : "q" }]
  if { [lsearch -exact $synchronizers $prefix$partner$suffix] < 0 } {
    utl::error FLW 962 "Synchronizer flop $name has no $partner stage."
  }
}
puts "Scan swap: [llength $swaps] flops, [llength $synchronizers] synchronizer flops kept"

# Replace each flop
# odb's swapMaster refuses masters with more pins (ODB-0045), so the flop
# is destroyed and created again under its own name, on its own nets.
set counts [dict create]
foreach swap $swaps {
  lassign $swap inst scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master eq "NULL" } {
    utl::error FLW 963 "Scan master $scan_name is not loaded."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if { $status ne "NONE" && $status ne "UNPLACED" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  $scan_inst setDoNotTouch $dont_touch
  dict incr counts $scan_name
}

# Fail on any other flop or latch
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master isBlock] || ![$master isSequential] || [regexp {^(SDFH|ICG)x} $master_name]
       || [lsearch -exact $synchronizers [$inst getName]] >= 0 } {
    continue
  }
  puts "Flop [$inst getName] ($master_name) has no scan"
  lappend left $master_name
}
if { [llength $left] > 0 } {
  utl::error FLW 961 "[llength $left] flops have no scan, of masters [lsort -unique $left]."
}

# Write the count by master
set report $::env(REPORTS_DIR)/scan_swap.rpt
set stream [open $report w]
puts $stream [format "%-24s %6s" Master Flops]
foreach scan_name [lsort [dict keys $counts]] {
  puts $stream [format "%-24s %6d" $scan_name [dict get $counts $scan_name]]
}
puts $stream [format "%-24s %6d" "Synchronizers (plain)" [llength $synchronizers]]
close $stream
puts [exec cat $report]
