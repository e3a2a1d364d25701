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

# Worst path through each group of partition and block ports
# A group is the pins of one interface and direction: the slices' by name,
# the sequencer's also by the slice that a packed bit belongs to, and the
# block's own ports by name. The functional sessions measure setup at the
# slow corner and hold at the fast one, the checks that the port budgets
# are judged by. Besides the slack, each group's worst path gives the
# delay of the top's wiring that it crosses: from the last pin inside the
# sending partition (or the block's input port, or a top register) to the
# first pin inside the receiving one (or the block's output port, or a top
# register), repeaters of the top included.
set port_controls {clk ring_clk rst_n ring_rst_n scan_en test_mode slice_id}
set slice_vectors {ctx_valid ctx_ready ctx_slot ctx_data post_valid post_ready post_data
  fwd_valid fwd_data rr_valid rr_ready rr_data}

proc port_groups { instance } {
  set groups [dict create]
  set widths [dict create]
  if { $instance eq "" } {
    set pins [get_ports *]
  } else {
    set pins [get_pins $instance/*]
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if { $instance ne "" } {
      set name [string range $name [string length $instance/] end]
    }
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    if { $base in $::port_controls } {
      continue
    }
    dict lappend widths $base $bit
    set direction [expr { [get_property $pin direction] eq "input" ? "in" : "out" }]
    set interface [lindex [split $base _] 0]
    dict lappend groups [list $interface $direction $base] [list $pin $bit]
  }
  # Name a group by its port when it has one, else by the interface, and
  # split the sequencer's slice vectors by slice
  set bases [dict create]
  set directions [dict create]
  set members [dict create]
  dict for {key entries} $groups {
    lassign $key interface direction base
    dict lappend bases [list $interface $direction] $base
  }
  dict for {key entries} $groups {
    lassign $key interface direction base
    set names [dict get $bases [list $interface $direction]]
    set name [expr { [llength [lsort -unique $names]] == 1 ? $base : "${interface}_*" }]
    foreach entry $entries {
      lassign $entry pin bit
      set label "$name $direction"
      if { $instance eq "u_seq" && $base in $::slice_vectors } {
        set width [expr { [llength [dict get $widths $base]] / 4 }]
        set label "$label, slice [expr { $bit / $width }]"
      }
      dict set directions $label $direction
      dict lappend members $label $pin
    }
  }
  set result [dict create]
  dict for {label members_of} $members {
    dict set result $label [dict create direction [dict get $directions $label] pins $members_of]
  }
  return $result
}

# Owner of a pin on a path: a partition instance or the top
proc pin_owner { name } {
  set first [lindex [split $name /] 0]
  if { [dict exists $::partitions $first] && [string first / $name] > 0 } {
    return $first
  }
  return top
}

# Worst path through a group: slack, endpoint and the top's wire delay
proc group_worst { pins side instance direction } {
  set text [captured {
    report_checks -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -format full -fields {input_pin} -digits 1
  }]
  set worst ""
  set points {}
  set ending ""
  set best {}
  foreach line [split $text "\n"] {
    if { [regexp {^Startpoint:} $line] } {
      set points {}
      set ending ""
      set in_data 1
      continue
    }
    if { [regexp {^Endpoint: (\S+)} $line -> ending] } {
      continue
    }
    if { [regexp {data arrival time} $line] } {
      set in_data 0
      continue
    }
    if { [info exists in_data] && $in_data
         && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time name] } {
      lappend points [list $name $time]
      continue
    }
    if { [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] } {
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set best [list $ending $points]
      }
    }
  }
  if { $worst eq "" } {
    return {}
  }
  lassign $best ending points
  # The crossing: the pins of the path outside every partition, next to
  # the group's own instance
  set owners {}
  foreach point $points {
    lappend owners [pin_owner [lindex $point 0]]
  }
  set wire ""
  if { $instance ne "" } {
    set n [llength $points]
    if { $direction eq "in" } {
      set i [lsearch -exact $owners $instance]
      if { $i > 0 } {
        set j [expr { $i - 1 }]
        while { $j > 0 && [lindex $owners $j] eq "top" } {
          incr j -1
        }
        set wire [expr { [lindex $points $i 1] - [lindex $points $j 1] }]
      }
    } else {
      set i [expr { $n - 1 - [lsearch -exact [lreverse $owners] $instance] }]
      if { $i >= 0 && $i < $n - 1 } {
        set k [expr { $i + 1 }]
        while { $k < $n - 1 && [lindex $owners $k] eq "top" } {
          incr k
        }
        set wire [expr { [lindex $points $k 1] - [lindex $points $i 1] }]
      }
    }
  }
  return [list $worst $ending $wire]
}

section "partition ports"
if { $mode ne "func" } {
  puts $stream "not measured in $mode: the port budgets are those of the functional mode"
} else {
  set side [expr { $corner eq "slow" ? "max" : "min" }]
  set check [expr { $side eq "max" ? "setup" : "hold" }]
  puts "Worst $check path through each port group"
  puts $stream "check        $check"
  puts $stream [format "%-9s %-26s %5s %9s %9s  %s" instance group pins slack_ps wire_ps endpoint]
  foreach instance {"" u_slice0 u_slice1 u_slice2 u_slice3 u_seq} {
    set label [expr { $instance eq "" ? "cqe_top" : $instance }]
    dict for {group entry} [port_groups $instance] {
      set pins [dict get $entry pins]
      set worst [group_worst $pins $side $instance [dict get $entry direction]]
      if { ![llength $worst] } {
        puts $stream [format "%-9s %-26s %5d %9s %9s  %s" $label $group [llength $pins] none - "no constrained path"]
        continue
      }
      lassign $worst slack ending wire
      if { $wire eq "" } {
        set wire -
      } else {
        set wire [format %.1f $wire]
      }
      puts $stream [format "%-9s %-26s %5d %9.1f %9s  %s" $label $group [llength $pins] $slack $wire $ending]
    }
    flush $stream
  }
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
