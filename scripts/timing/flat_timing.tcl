# Flat timing across the hierarchy

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] annotation.tcl]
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
if { [info exists ::env(FLAT_SPEF_DIR)] } {
  puts $stream "partition SPEF read from $::env(FLAT_SPEF_DIR), with the port coupling grounded"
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

# Parasitic annotation
puts "Checking parasitic annotation"
set annotation [parasitic_annotation]
set classes [dict get $annotation classes]
set partial [dict get $annotation partial]
set unclassified [dict get $classes other]
puts "Checking the wire of nets across partition edges"
set boundary [boundary_wire]
set mismatched [dict get $boundary mismatched]
set faults [expr { [llength $unclassified] + [llength $partial] + [llength $mismatched] }]

section parasitics
set unannotated 0
dict for {class names} $classes {
  incr unannotated [llength $names]
}
puts $stream [format "%-18s %6d" unannotated $unannotated]
dict for {class reason} $annotation_classes {
  set names [dict get $classes $class]
  puts $stream [format "%-18s %6d  %s" $class [llength $names] $reason]
  if { [llength $names] } {
    puts $stream [format "%-18s %6s  %s" "" "" [level_counts $names]]
  }
}
puts $stream [format "%-18s %6d  unannotated drivers outside those classes" other [llength $unclassified]]
puts $stream [format "%-18s %6d  drivers with loads missing from their parasitics" partial [llength $partial]]
puts $stream [format "%-18s %6d  flat nets across a partition edge" boundary_nets [dict get $boundary nets]]
puts $stream [format "%-18s %6d  of them whose wire differs from the SPEF totals" boundary_mismatch [llength $mismatched]]
puts $stream [format "%-18s %6d" faults $faults]
puts "unannotated drivers: $unannotated, [llength $unclassified] outside the named classes,\
  [llength $partial] partial, [llength $mismatched] of [dict get $boundary nets] boundary nets off"

# Put parasitic faults first, since they make the slack figures unsafe
set parasitic_failures {}
foreach {count text} [list [llength $unclassified] "unannotated drivers outside the named classes" \
                        [llength $partial] "partially annotated drivers" \
                        [llength $mismatched] "boundary nets off their SPEF wire"] {
  if { $count } {
    lappend parasitic_failures "$text $count"
  }
}
set failures [concat $parasitic_failures $failures]

# Worst paths
foreach {check side} {setup max hold min} {
  section "$check paths"
  puts -nonewline $stream [captured {
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format full_clock \
      -fields {input_pin slew capacitance fanout} -digits 1
  }]
}

# Every unannotated driver by class, then the faults
# The named classes are listed in full, the faults up to a limit.
proc list_entries { title entries limit } {
  puts $::stream "$title [llength $entries]"
  foreach entry [lrange $entries 0 [expr { $limit - 1 }]] {
    puts $::stream "  $entry"
  }
  if { [llength $entries] > $limit } {
    puts $::stream "  ... [expr { [llength $entries] - $limit }] more"
  }
}

section "unannotated drivers"
dict for {class names} $classes {
  set limit [expr { $class eq "other" ? 200 : [llength $names] }]
  list_entries $class $names $limit
}
list_entries partial $partial 200
set lines {}
foreach entry $mismatched {
  lassign $entry name held wanted sources
  lappend lines [format "%s held %.3f fF, SPEF %.3f fF from %s" $name $held $wanted [join $sources {, }]]
}
list_entries boundary_mismatch $lines 200

section result
if { [llength $failures] } {
  puts $stream "FAIL  [join $failures {, }]"
} else {
  puts $stream "PASS  setup and hold met, parasitics complete"
}
close $stream
puts "Wrote $report"
exit [expr { [llength $failures] ? 1 : 0 }]
