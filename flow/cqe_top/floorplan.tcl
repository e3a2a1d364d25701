# Top partitions

source $::env(FLOW_LIB)/macros.tcl
source $::env(LEVEL_SETUP)

lassign [core_box] x0 y0 x1 y1

# Place the slices and the sequencer
dict for {name place} [partition_places] {
  lassign $place x y orient
  place_at [macro_instance $name] $x $y $orient
}

# The sequencer is a full-height strip at the east edge, short of the east
# strip
set box [[macro_instance u_seq] getBBox]
if { abs([ord::dbu_to_microns [$box xMax]] + $::east_strip - $x1) > 0.1 || abs([ord::dbu_to_microns [$box getDY]] - ($y1 - $y0)) > 0.1 } {
  utl::error FLW 931 "The sequencer does not end $::east_strip um short of the east core edge."
}

# Keep top cells out of the plain channels beside the slices; the middle
# strip runs through between them.
set block [ord::get_db_block]
set west_box [[macro_instance u_slice2] getBBox]
set east_box [[macro_instance u_slice3] getBBox]
set north_box [[macro_instance u_slice1] getBBox]
set seq_box [[macro_instance u_seq] getBBox]
foreach {low high} [list [$west_box xMax] [$east_box xMin] [$east_box xMax] [$seq_box xMin]] {
  odb::dbBlockage_create $block $low [$east_box yMin] $high [$east_box yMax]
  odb::dbBlockage_create $block $low [$north_box yMin] $high [$north_box yMax]
}
