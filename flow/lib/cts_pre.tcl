# Clock tree, before the tree builder

# Estimate clock wires on M5, where the tree is routed. The platform's
# default of 51 ohm/um is M1's and overstates insertion delay.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net. The tree builder would put
# them on a separate macro tree that arrives well before the flops; they
# join the register tree after it is built.
set ::cqe_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fake* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if { $net eq "NULL" || [$mterm getSigType] ne "CLOCK" && [$mterm getName] ne "clk" } {
      continue
    }
    lappend ::cqe_macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::cqe_macro_clock_pins] SRAM clock pins off the clock nets"
