# Routing demand of a saved database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DEMAND_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_LIB)/route_pre.tcl

# Estimate wire by original driver
# Each net counts its half perimeter, enlarged by a quarter for every
# doubling of its pins. Buffers are walked back to the cell that drives
# them, and indices are folded, so that a register array is one group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc original_driver { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      set bterms [$net getBTerms]
      return [expr { [llength $bterms] ? "port [[lindex $bterms 0] getName]" : "undriven" }]
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return [$inst getName]
    }
  }
  return [$inst getName]
}

set groups [dict create]
set total 0.0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set pins [llength $xs]
  if { $pins < 2 } {
    continue
  }
  set perimeter [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
  set wire [expr { $perimeter * (1.0 + ($pins > 2 ? 0.25 * log($pins) / log(2) : 0.0)) }]
  set group [string map {\\ {}} [original_driver $net]]
  regsub -all {\[[0-9]+\]} $group {[*]} group
  regsub {\$.*} $group {} group
  regsub {^_[0-9]+_$} $group {unnamed logic} group
  dict set groups $group [expr { [dict exists $groups $group] ? [dict get $groups $group] + $wire : $wire }]
  set total [expr { $total + $wire }]
}
set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $groups]]
puts [format "Estimated wire %.0f um; largest groups by original driver:" $total]
foreach {group wire} [lrange $ranked 0 39] {
  puts [format "  %-50s %9.0f um %5.1f%%" $group $wire [expr { 100.0 * $wire / $total }]]
}

# Route globally with congestion allowed, for the demand of each layer
global_route -congestion_iterations 3 -allow_congestion -verbose
