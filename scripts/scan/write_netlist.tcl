# Netlist for the scan shift simulation

read_db $::env(SCAN_ODB)

# Leave out cells without signal pins (taps, fill and decaps), which have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp \
      [lmap mterm [$master getMTerms] { $mterm getSigType }] {^(POWER|GROUND)$}]
    if { [llength $signals] == 0 } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "Wrote $::env(SCAN_NETLIST) from $::env(SCAN_ODB)"
