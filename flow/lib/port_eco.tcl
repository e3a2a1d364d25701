# Port registers balanced again on the routed clock tree
#
# The clock-tree step hangs every port register of a partition on a net
# within 15 ps of the clock's mean arrival, on placement estimates
# (flow/lib/port_clock.tcl). After routing, the few port registers that
# still miss were 40 to 50 ps off the mean: the slice's context and post
# select registers 50 ps early at SS behind their leaf, the sequencer's
# output FIFO select registers 43 ps early and its ctx_valid skid
# registers 41 ps late at FF (run 024). Port budgets count from the mean,
# so this stage balances those registers again, timed on the layout's own
# extracted wires: a register moves to a nearer net of its branch, or an
# early one goes behind a delay buffer, as in the tree step. Only the nets
# whose pins changed are routed again; every other wire stays.
#
# The registers balanced here are those at the endpoints that miss setup
# at the slow corner or hold at the fast one on a path from an input port.
# The tree step's own choice (port_registers in port_clock.tcl) leaves out
# ports that reach more than 64 registers, such as the sequencer's
# cqe_ready and the slice's ctx_ready, whose registers miss.
#
# The threshold-voltage swaps come after this stage and trade what the
# balance leaves: a register brought to the mean can gain hold and lose
# setup, which a faster cell on its path gives back.
#
# PORT_ECO_SOURCE names the layout to start from; the result is
# 5_4_port.odb. With PORT_ECO_DRY_RUN=1 the stage reports the balance and
# its timing on the extracted wires and writes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORT_ECO_SOURCE) 5_route.sdc
source_env_var_if_exists FASTROUTE_TCL
set block [ord::get_db_block]

# Placement estimates first, so that new and edited nets are estimated
# while every other net keeps its extracted values. The extraction runs in
# a session of its own, as in the repair stage (flow/lib/eco.tcl), since
# its segments in the database hinder detailed routing.
proc extract_layout { odb spef } {
  set script $::env(OBJECTS_DIR)/5_4_port_extract.tcl
  set stream [open $script w]
  puts $stream [list read_db $odb]
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $stream [list write_spef $spef]
  close $stream
  log_cmd exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    >@ stdout 2>@ stderr
  file delete -force $::env(DESIGN_NAME).totCap
}
log_cmd estimate_parasitics -placement
extract_layout $::env(RESULTS_DIR)/$::env(PORT_ECO_SOURCE) $::env(OBJECTS_DIR)/5_4_port_before.spef
log_cmd read_spef $::env(OBJECTS_DIR)/5_4_port_before.spef

# Port delays count from the mean clock arrival of the routed tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
set_propagated_clock [all_clocks]

# Figures of each corner in ps: setup and hold WNS and TNS, from a full
# timing (incremental timing once read 966 ps off on the slice after an
# edit and its undo, flow/lib/vt_swap.tcl)
proc figures { } {
  sta::delays_invalid
  set values [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set values $corner [list \
      [expr { 1e12 * [sta::worst_slack_scene $scene max] }] \
      [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }] \
      [expr { 1e12 * [sta::worst_slack_scene $scene min] }] \
      [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene min] }]]
  }
  return $values
}

proc figure_lines { values } {
  set lines {}
  dict for {corner row} $values {
    lappend lines [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner {*}$row]
  }
  return $lines
}

# Failing endpoints of a check at a corner, worst first: {slack_ps pin}
proc failing_endpoints { check corner } {
  set rows {}
  foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0] {
    # Slack properties are in the constraints' unit, ps
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]]
  }
  return $rows
}

set report $::env(REPORTS_DIR)/5_4_port.rpt
set stream [open $report w]
puts $stream "Port registers balanced again on [file tail $::env(PORT_ECO_SOURCE)], timed on its extracted wires\n"
set before [figures]
puts $stream [format "%-8s %10s %10s %10s %10s" "before" setup_wns setup_tns hold_wns hold_tns]
puts $stream [join [figure_lines $before] "\n"]
foreach {check corner} [list max [lindex $::env(CORNERS) 0] min [lindex $::env(CORNERS) end]] {
  foreach row [lrange [failing_endpoints $check $corner] 0 19] {
    puts $stream [format "  %s %-5s %7.1f %s from %s" [expr { $check eq "max" ? "setup" : "hold " }] $corner {*}$row]
  }
}
close $stream
puts [exec cat $report]

# Pins of every net, to find the nets that the balance changes
proc net_pins { } {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

set instance_count [llength [$block getInsts]]
remove_fillers
puts "Took out [expr { $instance_count - [llength [$block getInsts]] }] fillers"
set pins_before [net_pins]
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}
log_cmd global_route -start_incremental

# Balance as the tree step does, with its tolerance and reach, keeping the
# the extracted parasitics
source $::env(FLOW_LIB)/port_clock.tcl

# Registers at the endpoints that miss from an input port: {cell {ports}}
set ::missing_port_registers [dict create]
foreach {check corner} [list max [lindex $::env(CORNERS) 0] min [lindex $::env(CORNERS) end]] {
  foreach row [failing_endpoints $check $corner] {
    lassign $row slack endpoint startpoint
    set start [get_ports -quiet $startpoint]
    set end [get_pins -quiet $endpoint]
    # Data pins alone: scan enable and scan input paths are timed here,
    # where the layout flow leaves the scan controls free, and not in the
    # functional mode of sign-off
    if { $start eq "" || $end eq "" || [get_property $start direction] ne "input"
      || [get_property $end lib_pin_name] ne "D" } {
      continue
    }
    # Registers only: no SRAM and no clock gate
    set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set cell [$inst getName]
    if { ![dict exists $::missing_port_registers $cell] || $startpoint ni [dict get $::missing_port_registers $cell] } {
      dict lappend ::missing_port_registers $cell $startpoint
    }
  }
}
puts "Registers missing from ports: [dict size $::missing_port_registers]"
proc port_registers { } {
  return $::missing_port_registers
}
# New delay buffers are numbered on from the tree step's
set ::port_delay_count 0
foreach inst [$block getInsts] {
  if { [regexp {^clkdelay_port_([0-9]+)$} [$inst getName] -> number] } {
    set ::port_delay_count [expr { max($::port_delay_count, $number) }]
  }
}
foreach clock [all_clocks] {
  balance_port_registers [get_full_name $clock] $::env(PORT_REGISTER_TOLERANCE) $::env(PORT_REGISTER_REACH)
}
# The balance estimates every net again where it adds a delay buffer; the
# nets that it left alone take their extracted values back
log_cmd read_spef $::env(OBJECTS_DIR)/5_4_port_before.spef

# Re-read the constraints, whose reference registers follow the arrivals
read_sdc $::env(CQE_SDC)

# A register still missing setup from a port lies within the tolerance of
# the mean: the budget counts the launch from the reference register's
# late arrival and the capture from this register's early one, 5% of the
# insertion delay each way. The slice's context and post select
# registers missed so by 8.7 ps at 7 ps before the mean (run 024). Such
# registers go behind a delay buffer of their own, as long as their hold,
# the setup of the paths that they launch, and their place within the
# clocks check's 30 ps of the mean at every corner allow it.
proc group_slacks { data_pins clock_pins } {
  sta::delays_invalid
  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  set setup 1e30
  foreach {side pins} [list -to $data_pins -from $clock_pins] {
    foreach path [find_timing_paths -path_delay max -scenes $slow $side $pins -group_path_count 1] {
      set setup [expr { min($setup, [get_property $path slack]) }]
    }
  }
  set hold 1e30
  foreach path [find_timing_paths -path_delay min -scenes $fast -to $data_pins -group_path_count 1] {
    set hold [expr { min($hold, [get_property $path slack]) }]
  }
  return [list $setup $hold]
}

# Flavour of a master: {base flavour}, as in flow/lib/vt_swap.tcl
proc flavour_of { master } {
  if { [regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base flavour] } {
    return [list $base $flavour]
  }
  return {}
}

proc mean_offset { clock clock_pins } {
  lassign [::clock_arrival::measure $clock] name pins means
  set means [dict map {corner time} $means { expr { 1e12 * $time } }]
  set worst 0.0
  foreach pin $clock_pins {
    set times [pin_arrivals $clock [get_full_name $pin]]
    if { [dict size $times] != [dict size $means] } {
      return 1e30
    }
    set worst [expr { max($worst, [corner_miss $times $means]) }]
  }
  return $worst
}

set skew_limit 25.0
set groups [dict create]
foreach row [failing_endpoints max [lindex $::env(CORNERS) 0]] {
  lassign $row slack endpoint startpoint
  set start [get_ports -quiet $startpoint]
  set end [get_pins -quiet $endpoint]
  if { $start eq "" || $end eq "" || [get_property $start direction] ne "input"
    || [get_property $end lib_pin_name] ne "D" } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
  if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  # The library's flops clock on CLK
  set clock_iterm [$inst findITerm CLK]
  if { $clock_iterm eq "NULL" } {
    continue
  }
  set key [[$clock_iterm getNet] getName]
  if { ![dict exists $groups $key] || $clock_iterm ni [dict get $groups $key] } {
    dict lappend groups $key $clock_iterm
  }
}
set skewed 0
set ::skew_buffers {}
dict for {net_name clock_iterms} $groups {
  set data_pins {}
  set clock_pins {}
  foreach iterm $clock_iterms {
    set cell [get_cells [[$iterm getInst] getName]]
    foreach name {D SI SE} {
      lappend data_pins {*}[get_pins -quiet "[get_full_name $cell]/$name"]
    }
    lappend clock_pins [get_pins "[get_full_name $cell]/[[$iterm getMTerm] getName]"]
  }
  set clock [get_property [lindex [get_property [lindex $clock_pins 0] clocks] 0] full_name]
  lassign [group_slacks $data_pins $clock_pins] setup_before hold_before
  lassign [delay_clock_pins $clock_iterms] buffer
  # Estimate the new wires, keeping the extracted ones
  estimate_parasitics -placement
  read_spef $::env(OBJECTS_DIR)/5_4_port_before.spef
  set best ""
  set best_setup $setup_before
  foreach master $::delay_masters {
    replace_cell [$buffer getName] $master
    lassign [group_slacks $data_pins $clock_pins] setup hold
    set offset [mean_offset $clock $clock_pins]
    puts [format "skew: %s behind %s: setup %.1f (%.1f), hold %.1f (%.1f), %.1f ps from the mean" \
      $net_name $master $setup $setup_before $hold $hold_before $offset]
    if { $hold >= min($hold_before, 0.0) && $offset <= $skew_limit && $setup > $best_setup + 0.5 } {
      set best $master
      set best_setup $setup
    }
  }
  if { $best eq "" } {
    # Nothing gained: the registers go back on their net
    set feed [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm Y] getNet]
    foreach iterm $clock_iterms {
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    puts "skew: [llength $clock_iterms] registers on $net_name stay"
  } else {
    replace_cell [$buffer getName] $best
    puts [format "skew: %d registers on %s behind %s as %s, setup %.1f to %.1f ps" \
      [llength $clock_iterms] $net_name [$buffer getName] $best $setup_before $best_setup]
    lappend ::skew_buffers [list [$buffer getName] $data_pins $clock_pins $hold_before $clock]
    incr skewed
  }
}
puts "skew: $skewed delay buffers for setup"

# Hold on the scan inputs of the registers clocked later
# A register behind a new delay buffer takes its scan input from a
# neighbour on the chain that is clocked as before. On the sequencer that
# path missed hold by 8.5 ps at FF after routing (show_first[2] to
# show_first[4]), in both modes. With PORT_SCAN_HOLD_MARGIN set, each such
# scan input below that margin at the fast corner gets a hold cell of its
# own, placed at the pin; its setup, at the functional period, has room.
if { [env_var_exists_and_non_empty PORT_SCAN_HOLD_MARGIN] } {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R}]
  set scan_margin $::env(PORT_SCAN_HOLD_MARGIN)
  set fast [lindex $::env(CORNERS) end]
  set slow [lindex $::env(CORNERS) 0]
  set scan_count 0
  foreach entry $::skew_buffers {
    foreach clock_pin [lindex $entry 2] {
      set cell [get_full_name [get_cells -of_objects $clock_pin]]
      set scan_pin [get_pins -quiet "$cell/SI"]
      if { $scan_pin eq "" } {
        continue
      }
      sta::delays_invalid
      set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $fast -to $scan_pin] 0] slack]
      if { $hold >= $scan_margin } {
        continue
      }
      set iterm [sta::sta_to_db_pin $scan_pin]
      lassign [[$iterm getInst] getLocation] x y
      incr scan_count
      estimate_parasitics -placement
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0] \
        -net [get_nets -of_objects $scan_pin] -load_pins $scan_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name scanhold_port]
      set name [get_full_name $buffer]
      read_spef $::env(OBJECTS_DIR)/5_4_port_before.spef
      set chosen ""
      foreach master {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R} {
        replace_cell $name $master
        sta::delays_invalid
        set new_hold [get_property [lindex [find_timing_paths -path_delay min -scenes $fast -to $scan_pin] 0] slack]
        set new_setup [get_property [lindex [find_timing_paths -path_delay max -scenes $slow -to $scan_pin] 0] slack]
        puts [format "scan hold: %s as %s, hold %.1f ps (was %.1f), setup %.1f ps" $cell $master $new_hold $hold $new_setup]
        if { $new_setup < $::env(SETUP_SLACK_MARGIN) } {
          break
        }
        set chosen $master
        if { $new_hold >= $scan_margin } {
          break
        }
      }
      if { $chosen eq "" } {
        # No room: the scan input goes back on its net
        set cell_db [[ord::get_db_block] findInst $name]
        set feed [[$cell_db findITerm A] getNet]
        set out [[$cell_db findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $feed
        odb::dbInst_destroy $cell_db
        odb::dbNet_destroy $out
        puts "scan hold: $cell keeps its scan input as it is"
      } else {
        replace_cell $name $chosen
      }
    }
  }
  puts "scan hold: $scan_count hold cells"
}

# The nets whose pins changed, and the new cells
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
    lappend changed $name
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $instances_before [$inst getName]] } {
    lappend new_cells $inst
  }
}
puts "Balance changed [llength $changed] nets and added [llength $new_cells] cells: [join $changed {, }]"

set edited [figures]
set stream [open $report a]
puts $stream "\n[llength $changed] nets changed, [llength $new_cells] cells added: [join $changed {, }]"
puts $stream [format "\n%-8s %10s %10s %10s %10s" "balanced" setup_wns setup_tns hold_wns hold_tns]
puts $stream [join [figure_lines $edited] "\n"]
close $stream

if { [env_var_equals PORT_ECO_DRY_RUN 1] } {
  foreach {check corner} [list max [lindex $::env(CORNERS) 0] min [lindex $::env(CORNERS) end]] {
    foreach row [lrange [failing_endpoints $check $corner] 0 19] {
      puts [format "  %s %-5s %7.1f %s from %s" $check $corner {*}$row]
    }
  }
  puts [exec cat $report]
  exit
}

if { [llength $changed] == 0 } {
  # Nothing to route: the layout stays as it is, fillers and all
  set stream [open $report a]
  puts $stream "\nNo register moved; the layout is the source's."
  close $stream
  file copy -force $::env(RESULTS_DIR)/$::env(PORT_ECO_SOURCE) $::env(RESULTS_DIR)/5_4_port.odb
  puts [exec cat $report]
  exit
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $instances_before [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off the changed nets and route them again: globally,
# then in detail with every other wire held in place, as the repair stage
# does (flow/lib/eco.tcl)
foreach name $changed {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port.rpt

# Hold every kept wire in place and route only the changed nets. The
# clock nets' double-spacing rule comes off first: a new session of the
# router holds a routed net to it against every cell pin that its wire
# meets, which read 1,427 spacing violations on the sequencer's gated
# clock nets with no net changed, while the layout's own rules, which
# sign-off checks, hold there.
#
# Wires near the change stay free, with their guides, for the router to
# move: those with a pin on a cell within 3 um of a cell on a changed net.
# With every kept wire held, the sequencer's change stayed at 12 to 31
# violations over five passes.
set window [ord::microns_to_dbu 3.0]
set centres {}
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend centres [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set free_nets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach centre $centres {
    if { abs($x - [lindex $centre 0]) <= $window && abs($y - [lindex $centre 1]) <= $window } {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" } {
          dict set free_nets [[$iterm getNet] getName] 1
        }
      }
      break
    }
  }
}
set rules_taken 0
set unrouted 0
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr rules_taken
  }
  if { [$net getWire] ne "NULL" } {
    if { ![dict exists $free_nets [$net getName]] } {
      $net clearGuides
      $net setWireType FIXED
      incr held
    }
  } elseif { [llength [$net getGuides]] } {
    incr unrouted
  }
}
puts "Nets to route in detail: $unrouted; [dict size $free_nets] nets near the change free, $held held; double-spacing rule taken off $rules_taken nets"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_4_port_drc.rpt
set route_args [concat [list -output_drc $drc_report -verbose 1] $route_args]

proc release_wires { } {
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" && [$net getWireType] eq "FIXED" } {
      $net setWireType ROUTED
    }
  }
}

# Where the router finds no access to a pin beside a new cell (DRT-1231),
# the nets of that pin's instance are routed again too, once, as in the
# repair stage (flow/lib/eco.tcl)
utl::teeStringBegin
set failed [catch { log_cmd detailed_route {*}$route_args } message]
set text "[utl::teeStringEnd]\n$message"
if { $failed } {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if { ![string match *DRT-1231* $text] || [llength $pins] == 0 } {
    error $message
  }
  # The router stops at pin access, ahead of any wire
  release_wires
  log_cmd global_route -start_incremental
  foreach {match name} $pins {
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" } {
      utl::error FLW 995 "No pin $name for the router's access failure."
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      puts "Routing [$net getName] again for $name"
      $other disconnect
      $other connect $net
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  log_cmd global_route -end_incremental
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $free_nets [$net getName]] } {
      $net clearGuides
      $net setWireType FIXED
    }
  }
  log_cmd detailed_route {*}$route_args
}
release_wires
if { ![design_is_routed -verbose] } {
  utl::error FLW 993 "The port balance left nets unrouted."
}
set drc_count 0
if { [file exists $drc_report] } {
  set drc_stream [open $drc_report]
  set drc_count [regexp -all -line {^violation type:} [read $drc_stream]]
  close $drc_stream
}
if { $drc_count } {
  utl::error FLW 994 "$drc_count routing violations after the port balance, listed in $drc_report."
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_port_antennas.log

# Fill and connect the new cells' supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
log_cmd write_db $::env(RESULTS_DIR)/5_4_port.odb

# Time the result on its own extracted wires
extract_layout $::env(RESULTS_DIR)/5_4_port.odb $::env(OBJECTS_DIR)/5_4_port_after.spef
log_cmd read_spef $::env(OBJECTS_DIR)/5_4_port_after.spef
read_sdc $::env(CQE_SDC)

# Tune the delay buffers on their routed wires. A flavour swap keeps the
# cell's outline and pins, so no wire changes.
set tuned 0
foreach entry $::skew_buffers {
  lassign $entry name data_pins clock_pins hold_before clock
  set cell [get_cells $name]
  lassign [flavour_of [get_property $cell ref_name]] base flavour
  set kept $base$flavour
  lassign [group_slacks $data_pins $clock_pins] best_setup best_hold
  foreach other {R L SL} {
    if { $other eq $flavour } {
      continue
    }
    replace_cell $name $base$other
    lassign [group_slacks $data_pins $clock_pins] setup hold
    set offset [mean_offset $clock $clock_pins]
    puts [format "tune: %s as %s%s: setup %.1f, hold %.1f, %.1f ps from the mean" $name $base $other $setup $hold $offset]
    set held [expr { $hold >= min($hold_before, 0.0) }]
    set best_held [expr { $best_hold >= min($hold_before, 0.0) }]
    if { $offset <= $skew_limit && (($held && !$best_held) || ($held == $best_held && min($setup, $hold) > min($best_setup, $best_hold) + 0.5)) } {
      set kept $base$other
      set best_setup $setup
      set best_hold $hold
    }
  }
  replace_cell $name $kept
  if { $kept ne "$base$flavour" } {
    puts "tune: $name from $base$flavour to $kept"
    incr tuned
  }
}
if { $tuned } {
  log_cmd write_db $::env(RESULTS_DIR)/5_4_port.odb
}
set after [figures]
set stream [open $report a]
puts $stream [format "\n%-8s %10s %10s %10s %10s" "routed" setup_wns setup_tns hold_wns hold_tns]
puts $stream [join [figure_lines $after] "\n"]
foreach {check corner} [list max [lindex $::env(CORNERS) 0] min [lindex $::env(CORNERS) end]] {
  foreach row [lrange [failing_endpoints $check $corner] 0 19] {
    puts $stream [format "  %s %-5s %7.1f %s from %s" [expr { $check eq "max" ? "setup" : "hold " }] $corner {*}$row]
  }
}
close $stream
puts [exec cat $report]
