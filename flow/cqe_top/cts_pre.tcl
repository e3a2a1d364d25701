# Top clock tree, before the tree builder

# Remove the channel keep-outs
# The tree builder joins them with the partitions they touch into one
# blockage that covers the middle strip, and moved 615 tree cells of the
# strip's registers to the core's north edge (run 011). The channels have
# no rows, so no cell can be legalized into them without the keep-outs.
set keepouts [[ord::get_db_block] getBlockages]
foreach blockage $keepouts {
  odb::dbBlockage_destroy $blockage
}
puts "Removed [llength $keepouts] channel keep-outs ahead of the tree"

# Take the partitions' clock pins off the clock nets
# The tree builder balances the top's registers to the latest partition
# pin plus its view's clock-tree path, and hung them 837 ps after the edge
# behind 133 delay buffers (run 011). The partitions get a trunk of their
# own after the tree (cts_post.tcl), and the tree covers the top's own
# registers only.
set ::cqe_partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach name {clk ring_clk} {
    set iterm [$inst findITerm $name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend ::cqe_partition_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::cqe_partition_clock_pins] partition clock pins off the clock nets"

source $::env(FLOW_LIB)/cts_pre.tcl

# Estimate the top's clock wires on M7, where they are routed (route_pre.tcl)
# The trunk runs about 350 um from the south-west corner to the east slices'
# pins. On M5 it reached them 224 ps after the edge (run 015), and the
# slices' own trees take up to 425 ps behind the pin at SS (run 018), so
# the latest flops would pass 595 ps. M7 has 35% less resistance and 14%
# less capacitance per micron than M5.
set_wire_rc -clock -layer M7
