# Parasitic annotation of the flat hierarchy

# Drivers that cannot carry parasitics
# An output with no net has no wire to extract. A net with a driver and no load is left unrouted,
# so the extractor writes no entry for it. Neither can delay a path.
set annotation_classes {
  unconnected "output pin without a net, so there is no wire to annotate"
  no_load     "net with a driver and no load, left unrouted and absent from the SPEF"
}

# Relative and absolute tolerance of the boundary wire check, in fF
set boundary_tolerance {1e-4 1e-3}

# Class of one unannotated driver, or "other"
proc driver_class { pin } {
  if { [$pin is_top_level_port] } {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if { $net eq "NULL" || $net eq "" } {
    return unconnected
  }
  set flat [$net highest_connected_net]
  set iterator [$flat connected_pin_iterator]
  set loads 0
  while { [$iterator has_next] } {
    set other [$iterator next]
    if { [$other is_load] && ([$other is_leaf] || [$other is_top_level_port]) } {
      incr loads
      break
    }
  }
  $iterator finish
  return [expr { $loads ? "other" : "no_load" }]
}

# Count of pins at each level, from their instance paths
proc level_counts { names } {
  set counts [dict create]
  foreach name $names {
    set first [lindex [split $name /] 0]
    set scope [expr { [dict exists $::partitions $first] ? $first : "cqe_top" }]
    dict incr counts $scope
  }
  set words {}
  foreach scope [lsort [dict keys $counts]] {
    lappend words "$scope [dict get $counts $scope]"
  }
  return [join $words {, }]
}

# Unannotated and partially annotated drivers
# Parse report_parasitic_annotation line by line and refuse anything that does not fit, so that a change
# in its wording cannot pass as a clean report.
proc parasitic_annotation { } {
  sta::redirect_string_begin
  set failed [catch { report_parasitic_annotation -report_unannotated } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    stop "report_parasitic_annotation failed: $message"
  }
  set section ""
  set counts [dict create unannotated -1 partial -1]
  set lists [dict create unannotated {} partial {}]
  foreach line [split [string trimright $text "\n"] "\n"] {
    if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
      set section unannotated
      dict set counts unannotated $count
    } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
      set section partial
      dict set counts partial $count
    } elseif { $section ne "" && [regexp {^ (\S+)$} $line -> name] } {
      dict lappend lists $section $name
    } elseif { $section eq "partial" && [regexp {^  (\S+)$} $line] } {
      continue
    } else {
      stop "unexpected line from report_parasitic_annotation: '$line'"
    }
  }
  foreach section {unannotated partial} {
    set count [dict get $counts $section]
    set listed [llength [dict get $lists $section]]
    if { $count < 0 } {
      stop "report_parasitic_annotation gave no $section count"
    }
    if { $count != $listed } {
      stop "report_parasitic_annotation counts $count $section drivers and lists $listed"
    }
  }

  # Sort the unannotated drivers into their classes
  set classes [dict create]
  foreach class [concat [dict keys $::annotation_classes] other] {
    dict set classes $class {}
  }
  foreach name [dict get $lists unannotated] {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      stop "report_parasitic_annotation names $name, which is not a pin"
    }
    dict lappend classes [driver_class $pin] $name
  }
  return [dict create classes $classes partial [dict get $lists partial]]
}

# Wire of each partition port in the SPEF files
# Keep the total of every net that reaches a port of the level, or of a partition in the top's file.
# Each value is {net total_fF}.
proc spef_ports { path instances } {
  set file [open $path]
  fconfigure $file -buffersize 1048576
  set names [dict create]
  set ports [dict create]
  set scale ""
  set net ""
  set total 0.0
  set in_map 0
  set in_conn 0
  while { [gets $file line] >= 0 } {
    if { [string index $line 0] ne "*" } {
      continue
    }
    set words [regexp -inline -all {\S+} $line]
    set key [lindex $words 0]
    switch -- $key {
      *NAME_MAP { set in_map 1 }
      *C_UNIT {
        lassign $words -> value unit
        switch -- [string toupper $unit] {
          PF { set scale [expr { $value * 1000.0 }] }
          FF { set scale [expr { $value * 1.0 }] }
          default { close $file; stop "$path has the capacitance unit $unit" }
        }
      }
      *D_NET {
        if { $scale eq "" } {
          close $file
          stop "$path gives no capacitance unit before its first net"
        }
        set in_map 0
        lassign $words -> net total
        set net [spef_name $names $net]
        set total [expr { $total * $scale }]
      }
      *CONN { set in_conn 1 }
      *CAP - *RES - *END - *PORTS { set in_conn 0 }
      *P {
        if { $in_conn } {
          set port [spef_name $names [lindex $words 1]]
          dict set ports $port [list $net $total]
        }
      }
      *I {
        if { $in_conn && [llength $instances] } {
          set node [lindex $words 1]
          set delimiter [string last : $node]
          set instance [spef_name $names [string range $node 0 [expr { $delimiter - 1 }]]]
          if { $instance in $instances } {
            set port [spef_name $names [string range $node [expr { $delimiter + 1 }] end]]
            dict set ports $instance/$port [list $net $total]
          }
        }
      }
      default {
        if { $in_map && [regexp {^\*(\d+)\s+(\S+)$} $line -> index name] } {
          dict set names *$index $name
        }
      }
    }
  }
  close $file
  return $ports
}

# Plain name of a SPEF name or index
proc spef_name { names name } {
  if { [dict exists $names $name] } {
    set name [dict get $names $name]
  }
  return [string map {\\ {}} $name]
}

# Boundary wire
# Each flat net that crosses a partition edge must hold the top's wire and the wire of every partition
# port on it. A side that was read but not joined, or replaced by a later read, shows as a difference.
proc boundary_wire { } {
  set top_ports [spef_ports [level_file cqe_top spef] [dict keys $::partitions]]
  set level_ports [dict create]
  foreach level [lsort -unique [dict values $::partitions]] {
    dict set level_ports $level [spef_ports [level_file $level spef] {}]
  }

  # Gather the expected wire of each flat net
  set expected [dict create]
  set sources [dict create]
  set scene [sta::cmd_scene]
  dict for {instance level} $::partitions {
    set iterator [[sta::find_instance $instance] pin_iterator]
    while { [$iterator has_next] } {
      set pin [$iterator next]
      set port [$pin port_name]
      set outer [$pin net]
      if { $outer ne "NULL" && $outer ne "" } {
        set flat [$outer highest_connected_net]
      } else {
        set inner [[$pin term] net]
        if { $inner eq "NULL" || $inner eq "" } {
          continue
        }
        set flat [$inner highest_connected_net]
      }
      set name [get_full_name $flat]
      if { ![dict exists $expected $name] } {
        dict set expected $name [list $flat 0.0]
        dict set sources $name {}
      }
      set parts {}
      if { [dict exists $top_ports $instance/$port] } {
        lassign [dict get $top_ports $instance/$port] net total
        lappend parts top:$net $total
      }
      set ports [dict get $level_ports $level]
      if { [dict exists $ports $port] } {
        lassign [dict get $ports $port] net total
        lappend parts $instance:$net $total
      }
      foreach {source total} $parts {
        if { $source ni [dict get $sources $name] } {
          dict lappend sources $name $source
          lassign [dict get $expected $name] flat sum
          dict set expected $name [list $flat [expr { $sum + $total }]]
        }
      }
    }
    $iterator finish
  }

  # Compare with the wire the timer holds
  lassign $::boundary_tolerance relative absolute
  set mismatched {}
  dict for {name entry} $expected {
    lassign $entry flat wanted
    set held [expr { [$flat wire_capacitance $scene max] * 1e15 }]
    if { abs($held - $wanted) > $absolute + $relative * $wanted } {
      lappend mismatched [list $name $held $wanted [dict get $sources $name]]
    }
  }
  return [dict create nets [dict size $expected] mismatched $mismatched]
}
