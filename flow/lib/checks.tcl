# Design checks

# Fail on an SDC command whose object list matches nothing
proc check_constraints_match { sdc } {
  utl::redirectStringBegin
  set failed [catch { read_sdc $sdc } message]
  set text [utl::redirectStringEnd]
  puts $text
  if { $failed } {
    utl::error FLW 950 "Reading $sdc failed: $message"
  }
  set misses [regexp -all -line {(not found|matched no|matches no)} $text]
  if { $misses > 0 } {
    utl::error FLW 951 "$misses constraints in $sdc match nothing."
  }
  puts "Every constraint in $sdc matches a design object"
}

# Fail on an endpoint that no constraint reaches
proc check_constrained_endpoints { } {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  set text [utl::redirectStringEnd]
  puts $text
  set count 0
  if { [regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $text -> count] && $count > 0 } {
    utl::error FLW 952 "$count endpoints are unconstrained."
  }
  if { [regexp {There (?:is|are) ([0-9]+) unclocked register} $text -> unclocked] && $unclocked > 0 } {
    utl::error FLW 953 "$unclocked registers have no clock."
  }
  puts "Every endpoint is constrained"
}

# Fail on a macro that is unplaced, rotated, outside the core or overlapping
proc check_macros_legal { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  set errors 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      puts "Macro $name is not fixed ([$inst getPlacementStatus])"
      incr errors
    }
    if { [$inst getOrient] ni {R0 MX MY R180} } {
      puts "Macro $name is rotated ([$inst getOrient])"
      incr errors
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "Macro $name lies outside the core"
      incr errors
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
        puts "Macro $name overlaps $other_name"
        incr errors
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { $errors > 0 } {
    utl::error FLW 954 "$errors macro placement errors."
  }
  puts "[llength $boxes] macros are fixed, unrotated, inside the core and apart"
}

# Fail on a supply pin off its net or a supply net that is not one grid
proc check_supplies { } {
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
        incr unconnected
        if { $unconnected <= 10 } {
          puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if { $unconnected > 0 } {
    utl::error FLW 955 "$unconnected supply pins are unconnected."
  }
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      puts "Checking supply net [$net getName]"
      check_power_grid -net [$net getName] -floorplanning
    }
  }
}
