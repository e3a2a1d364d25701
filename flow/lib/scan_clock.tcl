# Scan clock tracing

# Trace a clock net back to its port through clock gates and buffers
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICGx*_ASAP7_75t_* $master] } {
      set input CLK
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set input A
    } else {
      return ""
    }
    set net [[$driver findITerm $input] getNet]
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}
