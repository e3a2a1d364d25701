# Timing session setup

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set constraints_dir [expr { [info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "$project_dir/constraints" }]
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set stage $::env(STAGE)
set results [dict create \
  cqe_top $::env(TOP_RESULTS) cqe_slice $::env(SLICE_RESULTS) cqe_seq $::env(SEQ_RESULTS)]
set partitions {u_slice0 cqe_slice u_slice1 cqe_slice u_slice2 cqe_slice u_slice3 cqe_slice u_seq cqe_seq}

suppress_msg 1212

proc stop { message } {
  puts "Error: $message"
  exit 1
}

proc require_file { path } {
  if { ![file readable $path] } {
    stop "$path is missing"
  }
  return $path
}

proc level_file { level suffix } {
  return [require_file [file join [dict get $::results $level] $::stage.$suffix]]
}

# Liberty of one corner
# The SRAMs ship one typical view, which is read at both corners.
proc read_corner_liberty { corner } {
  switch $corner {
    slow { set tag SS }
    fast { set tag FF }
    default { stop "unknown corner $corner, expected slow or fast" }
  }
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                     OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      read_liberty [require_file $lib_dir/asap7sc7p5t_$group]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty [require_file $lib_dir/$macro.lib]
  }
}

# Link and refuse black boxes
# Taps, fill and decap have no timing view and stay black boxes.
proc link_checked { top } {
  sta::redirect_string_begin
  set linked [catch { link_design $top } message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if { $linked } {
    stop "link of $top failed: $message"
  }
  set missing {}
  foreach line [split $log "\n"] {
    if { [regexp {module (\S+) not found} $line -> module]
         && ![regexp {^(TAPCELL|FILLER|DECAP)} $module] && $module ni $missing } {
      lappend missing $module
    }
  }
  if { [llength $missing] } {
    stop "no netlist or Liberty for [join $missing {, }]"
  }
}

# Parasitics that must match the netlist
# Any warning from the reader means a node or net it could not place, so it stops the session.
proc read_parasitics { path args } {
  sta::redirect_string_begin
  set failed [catch { read_spef {*}$args $path } message]
  set log [string trim [sta::redirect_string_end]]
  if { $log ne "" } {
    puts [join [lrange [split $log "\n"] 0 9] "\n"]
  }
  if { $failed } {
    stop "read_spef $path failed: $message"
  }
  set warnings [regexp -all -line {^Warning} $log]
  set unmatched [regexp -all -line {^Warning.* not found} $log]
  if { $warnings } {
    stop "read_spef $path gave $warnings warnings, $unmatched of them for nets or pins that the netlist does not have"
  }
}

# Partition SPEF with its port coupling grounded
# sessions.sh writes these copies before the sessions start.
proc partition_spef { level } {
  if { ![info exists ::env(FLAT_SPEF_DIR)] } {
    stop "FLAT_SPEF_DIR is not set, run the flat sessions through scripts/timing/sessions.sh"
  }
  return [require_file [file join $::env(FLAT_SPEF_DIR) $level.spef]]
}

proc read_mode_sdc { level } {
  set ::clock_tree_built 1
  read_sdc [require_file $::constraints_dir/$level.$::mode.sdc]

  # Release test_mode in shift, because OpenSTA passes no edge through an ICG whose SE is held at 1
  # and would leave every gated register unclocked. test_mode drives only the clock gates' SE pins.
  if { $::mode eq "shift" } {
    set port [get_ports -quiet test_mode]
    if { [llength $port] != 1 } {
      stop "$level has no test_mode port"
    }
    unset_case_analysis $port
    set ::released "test_mode is released from case analysis, so that clocks pass the clock gates"
  }
}
set released ""

# Whole hierarchy, flat
proc load_flat { } {
  puts "Reading $::corner Liberty"
  read_corner_liberty $::corner

  puts "Reading the netlists of cqe_slice, cqe_seq and cqe_top ($::stage)"
  foreach level {cqe_slice cqe_seq cqe_top} {
    read_verilog [level_file $level v]
  }
  link_checked cqe_top
  dict for {instance level} $::partitions {
    set cell [get_cells -quiet $instance]
    if { [llength $cell] != 1 || ![get_property $cell is_hierarchical] } {
      stop "$instance is not a hierarchical instance of $level"
    }
  }

  # Read the top's parasitics first. Read after the partitions', they replace the partition side of every
  # net that crosses a partition edge instead of joining it.
  puts "Reading parasitics"
  read_parasitics [level_file cqe_top spef]
  dict for {instance level} $::partitions {
    read_parasitics [partition_spef $level] -path $instance
  }

  puts "Reading $::constraints_dir/cqe_top.$::mode.sdc"
  read_mode_sdc cqe_top
}

# One level alone, from its own ports
proc load_level { level } {
  puts "Reading $::corner Liberty"
  read_corner_liberty $::corner

  puts "Reading the netlist and parasitics of $level ($::stage)"
  read_verilog [level_file $level v]
  link_checked $level
  read_parasitics [level_file $level spef]

  puts "Reading $::constraints_dir/$level.$::mode.sdc"
  read_mode_sdc $level
}

proc ps { value } {
  return [format %.1f $value]
}
