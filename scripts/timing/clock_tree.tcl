# Clock insertion delay and spread

source [file join [file dirname [info script]] setup.tcl]
set scope $::env(SCOPE)
set report $::env(REPORT)
set insertion_limit $::env(INSERTION_LIMIT_PS)
set spread_limit $::env(SPREAD_LIMIT_PS)
set failures {}
file mkdir [file dirname $report]
set stream [open $report w]

proc section { title } {
  puts $::stream ""
  puts $::stream "== $title"
}

if { $scope eq "flat" } {
  puts $stream "Clock tree of cqe_top across the hierarchy, mode $mode, corner $corner"
} else {
  puts $stream "Clock tree of $scope alone, mode $mode, corner $corner"
}
puts $stream "stage    $stage"
dict for {level folder} $results {
  puts $stream [format "%-9s %s" $level $folder]
}

# Clock slew rule in the constraints
# Clock slew is not measured here. Refuse a clock-path transition limit, which would have to be measured.
section "clock slew"
set limited {}
set constraint_files [lsort [glob -nocomplain $constraints_dir/*.sdc]]
if { [llength $constraint_files] == 0 } {
  stop "no SDC in $constraints_dir"
}
foreach sdc $constraint_files {
  set file [open $sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  foreach line [split $text "\n"] {
    if { [regexp {^\s*set_max_transition\s.*-clock_path} $line] } {
      lappend limited [file tail $sdc]
    }
  }
}
if { [llength $limited] } {
  puts $stream "set_max_transition -clock_path in [join [lsort -unique $limited] {, }]"
  puts $stream "This script does not measure clock slew, so that limit would go unchecked."
  lappend failures "clock slew limit in the constraints is not measured"
} else {
  puts $stream "No SDC in $constraints_dir sets set_max_transition -clock_path."
  puts $stream "Clock slew is not measured by this script."
}
flush $stream

if { $scope eq "flat" } {
  load_flat
} else {
  load_level $scope
}

if { $released ne "" } {
  section notes
  puts $stream $released
}

# Nominal arrivals
# Drop the derates, so that the figures are the tree's own delay. The limits leave OCV to the path budgets.
unset_timing_derate
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    stop "[get_property $clock name] is not propagated"
  }
}

# Flop and SRAM clock pins
puts "Collecting clock sinks"
set sinks {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { ![regexp {^(fake|ICG)} $master] } {
    lappend sinks $pin flop
  }
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [get_property $pin is_clock] } {
      lappend sinks $pin sram
    }
  }
}

proc level_of { name } {
  if { $::scope ne "flat" } {
    return $::scope
  }
  set head [lindex [split $name /] 0]
  if { [dict exists $::partitions $head] && [string first / $name] > 0 } {
    return $head
  }
  return cqe_top
}

# Insertion delay of each sink
# The active edge comes from the source edge of the same sense unless the tree inverts it.
set arrivals [dict create]
set unclocked {}
set multiple {}
set counts [dict create]
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    lappend unclocked "$name $kind, no clock"
    continue
  }
  if { [llength $clocks] > 1 } {
    lappend multiple $name
    continue
  }
  set clock [get_property [lindex $clocks 0] name]
  set half [expr { [get_property [lindex $clocks 0] period] / 2.0 }]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set active [expr { [regexp {^(DFFL|DLL)} $master] ? "fall" : "rise" }]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set upright [expr { $rise < $fall }]
  set arrival [expr { $active eq "rise" ? $rise : $fall }]
  if { ($active eq "fall") == $upright } {
    set arrival [expr { $arrival - $half }]
  }
  if { !(abs($rise) < 1e20 && abs($fall) < 1e20) } {
    lappend unclocked "$name $kind, $clock without an arrival"
    continue
  }
  dict lappend arrivals $clock [list $arrival $name [level_of $name] $kind]
  dict incr counts "$clock $kind"
}

# Figures of each clock
foreach clock [lsort [dict keys $arrivals]] {
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set spread [expr { $latest - $earliest }]
  set flops [expr { [dict exists $counts "$clock flop"] ? [dict get $counts "$clock flop"] : 0 }]
  set srams [expr { [dict exists $counts "$clock sram"] ? [dict get $counts "$clock sram"] : 0 }]
  section $clock
  puts $stream "sinks          $flops flops, $srams SRAM clock pins"
  puts $stream "insertion_ps   [ps $latest]  limit $insertion_limit  ($latest_pin)"
  puts $stream "earliest_ps    [ps $earliest]  ($earliest_pin)"
  if { $clock eq "ring_clk" } {
    puts $stream "spread_ps      [ps $spread]  not judged, ring_clk is judged on insertion only"
  } else {
    puts $stream "spread_ps      [ps $spread]  limit $spread_limit"
  }
  puts "$clock: insertion [ps $latest] ps, spread [ps $spread] ps over [llength $sorted] sinks"

  puts $stream ""
  puts $stream [format "%-10s %7s %10s %10s %10s" level sinks min_ps max_ps spread_ps]
  set by_level [dict create]
  foreach entry $sorted {
    dict lappend by_level [lindex $entry 2] [lindex $entry 0]
  }
  foreach level [lsort [dict keys $by_level]] {
    set values [dict get $by_level $level]
    set low [lindex $values 0]
    set high [lindex $values end]
    puts $stream [format "%-10s %7d %10.1f %10.1f %10.1f" $level [llength $values] $low $high [expr { $high - $low }]]
  }

  puts $stream ""
  puts $stream "latest sinks"
  foreach entry [lreverse [lrange $sorted end-9 end]] {
    puts $stream [format "  %8.1f  %-4s %s" [lindex $entry 0] [lindex $entry 3] [lindex $entry 1]]
  }
  puts $stream "earliest sinks"
  foreach entry [lrange $sorted 0 4] {
    puts $stream [format "  %8.1f  %-4s %s" [lindex $entry 0] [lindex $entry 3] [lindex $entry 1]]
  }

  if { $latest > $insertion_limit } {
    lappend failures "$clock insertion [ps $latest] ps"
  }
  if { $clock ne "ring_clk" && $spread > $spread_limit } {
    lappend failures "$clock spread [ps $spread] ps"
  }
}
foreach clock {clk ring_clk} {
  if { ![dict exists $arrivals $clock] } {
    lappend failures "$clock reaches no sink"
  }
}

# Sinks without a measured arrival
section "unmeasured sinks"
puts $stream "no arrival     [llength $unclocked]"
foreach entry [lrange $unclocked 0 19] {
  puts $stream "  $entry"
}
puts $stream "several clocks [llength $multiple]"
foreach name [lrange $multiple 0 19] {
  puts $stream "  $name"
}
if { [llength $unclocked] } {
  lappend failures "[llength $unclocked] sinks without a clock arrival"
}
if { [llength $multiple] } {
  lappend failures "[llength $multiple] sinks on several clocks"
}

section result
if { [llength $failures] } {
  puts $stream "FAIL  [join $failures {, }]"
} else {
  puts $stream "PASS  insertion and spread within limits"
}
close $stream
puts "Wrote $report"
exit [expr { [llength $failures] ? 1 : 0 }]
