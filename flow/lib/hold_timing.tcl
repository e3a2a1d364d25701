# Timing of a routed level at one corner in one mode, read as sign-off
# reads it: that corner's Liberty alone, the extracted wires and the
# level's own constraints for the mode, with the scan controls held.
# With several corners loaded, the port delays would count from the
# register nearest the mean at every corner, not at this one.
#
# Run by flow/lib/hold_eco.tcl in a session of its own, with
#   HOLD_TIMING_ODB     layout
#   HOLD_TIMING_SPEF    its extracted wires
#   HOLD_TIMING_LIBS    the corner's Liberty files
#   HOLD_TIMING_SDC     the mode's constraints
#   HOLD_TIMING_OUT     the table to write
#   HOLD_TIMING_LIMIT   hold slack in ps below which an endpoint is listed
#   HOLD_TIMING_LIBDIR  a folder for run-time copies of Liberty files
#   HOLD_TIMING_PINS    optional file of pin names whose setup slack to list
# The table has the lines
#   hold ENDPOINT SLACK_PS START PIN...
#                                   the endpoint's worst hold path, its
#                                   startpoint and its data input pins
#   setup PIN SLACK_PS PORT         the worst setup slack through the pin,
#                                   and the input port where that path
#                                   starts, or "" 
#   worst setup|hold SLACK_PS       the level's worst slacks
#   reference CLOCK PIN             the register the port delays count from

foreach name {HOLD_TIMING_ODB HOLD_TIMING_SPEF HOLD_TIMING_LIBS HOLD_TIMING_SDC HOLD_TIMING_OUT HOLD_TIMING_LIMIT
  HOLD_TIMING_LIBDIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "hold_timing.tcl: $name is not set"
  }
}

# Sign-off reads the clock gates without the condition on their clock
# arc, which with the gate's test enable held would pass no rising edge
# and leave the gated registers untimed in shift: read a run-time copy of
# each Liberty file that has it, in the folder HOLD_TIMING_LIBDIR
set condition {when : "(ENA) + (!ENA * SE)";}
suppress_message STA 1212
foreach lib $::env(HOLD_TIMING_LIBS) {
  if { [file extension $lib] ne ".gz" } {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if { [string first $condition $text] >= 0 } {
      file mkdir $::env(HOLD_TIMING_LIBDIR)
      set lib [file join $::env(HOLD_TIMING_LIBDIR) [file tail $lib]]
      # Sessions run side by side and may write the same copy
      set part $lib.[pid].part
      set stream [open $part w]
      puts -nonewline $stream [string map [list $condition ""] $text]
      close $stream
      file rename -force $part $lib
    }
  }
  read_liberty $lib
}
read_db $::env(HOLD_TIMING_ODB)
read_spef $::env(HOLD_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_TIMING_SDC)

set out [open $::env(HOLD_TIMING_OUT).part w]
# Times here are in the Liberty unit, ps, but for the worst slacks
set limit $::env(HOLD_TIMING_LIMIT)

# The references that sign-off's port delays count from, for the record
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts $out [list reference [lindex [split $key ,] 0] [sta::get_full_name $pin]]
}

puts $out [list worst setup [format %.2f [expr { 1e12 * [sta::worst_slack_cmd max] }]]]
puts $out [list worst hold [format %.2f [expr { 1e12 * [sta::worst_slack_cmd min] }]]]

# Hold endpoints under the limit, each with the cell inputs of its worst path
set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $limit]
set listed 0
foreach end $ends {
  set pins {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    # Ports, outputs and the launching register's clock pin are no place
    # for a cell
    if { [sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "input"
         || [get_property $pin is_clock] } {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  set endpoint [get_full_name [get_property $end endpoint]]
  set start [get_full_name [get_property $end startpoint]]
  puts $out [list hold $endpoint [format %.2f [get_property $end slack]] $start {*}$pins]
  incr listed
}

# The table's times must be in ps: the first listed endpoint is the worst
if { $listed > 0 } {
  set first [get_property [lindex $ends 0] slack]
  set worst [expr { 1e12 * [sta::worst_slack_cmd min] }]
  if { abs($first - $worst) > 0.01 } {
    error "hold_timing.tcl: the worst hold endpoint reads $first, the level's worst hold $worst ps"
  }
}

# Setup slack through the pins asked for
set asked 0
if { [info exists ::env(HOLD_TIMING_PINS)] && $::env(HOLD_TIMING_PINS) ne "" } {
  set stream [open $::env(HOLD_TIMING_PINS)]
  set names [lsearch -all -inline -not -exact [split [string trim [read $stream]] "\n"] ""]
  close $stream
  foreach name $names {
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      error "hold_timing.tcl: no single pin $name"
    }
    set slack [get_property $pin slack_max]
    # A pin on no constrained path has no slack: list it as a large one
    if { ![string is double -strict $slack] } {
      set slack 1e6
    }
    # The input port where the pin's worst setup path starts, if it does
    set port ""
    set ends [sta::find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
    if { [llength $ends] } {
      set start [get_property [lindex $ends 0] startpoint]
      if { [sta::Pin_is_top_level_port $start] } {
        set port [get_full_name $start]
      }
    }
    puts $out [list setup $name [format %.2f $slack] $port]
    incr asked
  }
}
close $out
file rename -force $::env(HOLD_TIMING_OUT).part $::env(HOLD_TIMING_OUT)
puts "hold_timing.tcl: $listed hold endpoints under $::env(HOLD_TIMING_LIMIT) ps, setup of $asked pins"
