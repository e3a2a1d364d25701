# Flat timing across the hierarchy

source [file join [file dirname [info script]] setup.tcl]
set report $::env(REPORT)
file mkdir [file dirname $report]
set stream [open $report w]

proc section { title } {
  puts $::stream ""
  puts $::stream "== $title"
}

proc captured { script } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    stop $message
  }
  return $text
}

puts $stream "Flat timing of cqe_top, mode $mode, corner $corner"
puts $stream "stage    $stage"
puts $stream "sdc      $constraints_dir/cqe_top.$mode.sdc"
dict for {level folder} $results {
  puts $stream [format "%-9s %s" $level $folder]
}
flush $stream

load_flat
if { $released ne "" } {
  section notes
  puts $stream $released
}

# Setup and hold slack
puts "Timing setup and hold"
set failures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  section $check
  if { abs($worst) > 1e10 } {
    puts $stream "no constrained path"
    lappend failures "no $check path"
    continue
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui $total]
  set count [sta::endpoint_violation_count $side]
  puts $stream "wns_ps       [ps $worst]"
  puts $stream "tns_ps       [ps $total]"
  puts $stream "violators    $count"
  puts "$check: WNS [ps $worst] ps, TNS [ps $total] ps"
  if { $worst < 0 } {
    lappend failures "$check WNS [ps $worst] ps"
  }
}

# Unconstrained endpoints
section unconstrained
set text [captured { check_setup -verbose -unconstrained_endpoints }]
set unconstrained 0
set names {}
foreach line [split $text "\n"] {
  if { [string trim $line] eq "" || [regexp {No common period} $line] } {
    continue
  }
  if { [regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> unconstrained] } {
    continue
  }
  if { [regexp {^\s+(\S+)$} $line -> name] } {
    lappend names $name
    continue
  }
  stop "unexpected line from check_setup: $line"
}
if { $unconstrained != [llength $names] } {
  stop "check_setup counts $unconstrained unconstrained endpoints and lists [llength $names]"
}

# Set the clock gates' SE pins apart in shift, where the released test_mode reaches them without a delay
set gate_pins {}
if { $released ne "" } {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    dict set gate_pins "[get_full_name $cell]/SE" 1
  }
}
set others {}
foreach name $names {
  if { ![dict exists $gate_pins $name] } {
    lappend others $name
  }
}
puts $stream "endpoints    $unconstrained"
if { $released ne "" } {
  puts $stream "gate_se      [expr { $unconstrained - [llength $others] }]  clock gate SE pins, held by test_mode in shift"
  puts $stream "others       [llength $others]"
}
foreach name [lrange $others 0 19] {
  puts $stream "  $name"
}
if { [llength $others] > 20 } {
  puts $stream "  ... [expr { [llength $others] - 20 }] more"
}
puts "unconstrained endpoints: $unconstrained, [llength $others] besides clock gate SE pins"

# Parasitics
section parasitics
puts -nonewline $stream [captured { report_parasitic_annotation }]

# Worst paths
foreach {check side} {setup max hold min} {
  section "$check paths"
  puts -nonewline $stream [captured {
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format full_clock \
      -fields {input_pin slew capacitance fanout} -digits 1
  }]
}

section result
if { [llength $failures] } {
  puts $stream "FAIL  [join $failures {, }]"
} else {
  puts $stream "PASS  setup and hold met"
}
close $stream
puts "Wrote $report"
exit [expr { [llength $failures] ? 1 : 0 }]
