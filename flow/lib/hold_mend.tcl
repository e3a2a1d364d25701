# Hold endpoints that repair leaves

# Endpoints that miss hold at a corner by more than the margin allows,
# with their slack
proc hold_misses { corner margin } {
  utl::redirectStringBegin
  report_checks -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui [expr { $margin * 1e-12 }]] -format end
  set text [utl::redirectStringEnd]
  set misses {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> endpoint slack] } {
      lappend misses [list $endpoint $slack]
    }
  }
  return $misses
}

# Take a delay cell out and join its loads to its input again.
# remove_buffers is not used: a name that it cannot match makes it strip
# every buffer of the design.
proc undo_delay { name } {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Put a delay cell ahead of each data pin that repair_timing left short of
# the hold margin, sized to the shortfall, where setup at the slow corner
# has room for it, and take it out again if setup then fails. Repair can
# stop on an endpoint without a move (RSZ-0064) although setup leaves room.
proc mend_hold { margin rounds } {
  set inserted 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set misses [hold_misses fast $margin]
    if { [llength $misses] == 0 } {
      break
    }
    set added {}
    foreach miss $misses {
      lassign $miss endpoint slack
      set pin [get_pins -quiet $endpoint]
      if { $pin eq "" || [get_property $pin direction] ne "input" } {
        continue
      }
      set short [expr { $margin - $slack }]
      set setup [get_property $pin slack_max]
      if { $setup eq "INF" || $setup < 2.0 * $short + 10.0 } {
        puts [format "mend: %s needs %.1f ps of hold, setup slack %.1f ps has no room" $endpoint $short $setup]
        continue
      }
      if { $short <= 12.0 } {
        set master HB1xp67_ASAP7_75t_R
      } elseif { $short <= 25.0 } {
        set master HB2xp67_ASAP7_75t_R
      } else {
        set master HB3xp67_ASAP7_75t_R
      }
      set name "holdmend_[incr ::hold_mend_count]"
      insert_buffer -buffer_cell $master -load_pins $pin -buffer_name $name -net_name ${name}_net
      set buffer ""
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set buffer [[$iterm getInst] getName]
        }
      }
      lappend added [list $buffer $endpoint]
    }
    if { [llength $added] == 0 } {
      break
    }
    estimate_parasitics -placement

    # Take out the cells that cost setup
    set undone {}
    foreach entry $added {
      lassign $entry name endpoint
      if { [get_property [get_pins $endpoint] slack_max] < 0.0 } {
        lappend undone $name
      }
    }
    if { [llength $undone] > 0 } {
      foreach name $undone {
        undo_delay $name
      }
      estimate_parasitics -placement
    }
    incr inserted [expr { [llength $added] - [llength $undone] }]
    puts "mend: round $round kept [expr { [llength $added] - [llength $undone] }] of [llength $added] delay cells for [llength $misses] endpoints"
  }
  set left [llength [hold_misses fast $margin]]
  puts "mend: $inserted delay cells in all, $left endpoints still under the $margin ps hold margin at FF"
  return $inserted
}
