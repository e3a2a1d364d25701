# Global routing, after repair

# Shrink the hold cells behind the input ports to the fastest cell that
# still meets hold at the margin. Hold repair after the tree puts one cell
# type everywhere, HB3xp67, sized against placement estimates. Behind
# post_data[116] it took 130 ps at SS with global routing wires and slowed
# the port buffer after it, and missed setup by 40.6 ps at sign-off while
# hold at FF had 45.7 ps (run 012). The setup check of repair guards only
# the design's worst slack, so it let these paths fail at SS.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# Port delays count from the register that was nearest the mean arrival
# after the tree. Where that register now arrives after the mean, the port
# paths show more hold slack than sign-off will find; ask for that much more.
proc port_hold_allowance { } {
  set sdc [open $::env(RESULTS_DIR)/4_cts.sdc]
  set text [read $sdc]
  close $sdc
  if { ![regexp {set_input_delay [^\n]*-min [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference] } {
    return 0.0
  }
  lassign [::clock_arrival::measure clk] name pins means
  set late ""
  foreach pin [dict keys $pins] {
    if { [string map {\\ {}} [sta::get_full_name $pin]] ne [string map {\\ {}} $reference] } {
      continue
    }
    dict for {corner time} [dict get $pins $pin] {
      set late [expr { $late eq "" ? $time - [dict get $means $corner] : max($late, $time - [dict get $means $corner]) }]
    }
  }
  if { $late eq "" } {
    utl::error FLW 951 "No arrival for the port reference $reference."
  }
  return [sta::time_sta_ui [expr { max($late, 0.0) }]]
}

set hold_floor [expr { $::env(HOLD_SLACK_MARGIN) + [port_hold_allowance] }]
puts "Port hold cells keep [format %.1f $hold_floor] ps of hold slack"

# Cells a port hold cell may take, fastest at SS first
set port_hold_masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Hold cells between an input port and its first gate
set block [ord::get_db_block]
set port_hold_cells {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" } {
    continue
  }
  set nets [list [$bterm getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB)} $master] } {
        continue
      }
      if { [string match hold* [$inst getName]] && [lsearch -exact $port_hold_masters $master] >= 0 } {
        lappend port_hold_cells [$inst getName]
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

global_route -start_incremental
set shrunk 0
foreach name $port_hold_cells {
  set pin [get_pins $name/Y]
  set master [get_property [get_cells $name] ref_name]
  set floor [expr { min([get_property $pin slack_min], $hold_floor) }]
  foreach candidate [lrange $port_hold_masters 0 [expr { [lsearch -exact $port_hold_masters $master] - 1 }]] {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$candidate] 0]
    if { [get_property $pin slack_min] >= $floor } {
      incr shrunk
      break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
}
puts "Shrank $shrunk of [llength $port_hold_cells] hold cells behind input ports"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_hold.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

source $::env(FLOW_LIB)/route_report.tcl
