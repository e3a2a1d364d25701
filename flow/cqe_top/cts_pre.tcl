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

source $::env(FLOW_LIB)/cts_pre.tcl
