# Top geometry

# Top logic west of the slices: distributor, ring node, reset synchronizers
# (4,537 cells, 677 um2 at synthesis). Its rows must stay 14 um long after
# the 5.9 um partition halo, or they get no taps.
set ::west_strip 20.304

# Plain channels between partition columns carry no bus. A whole number
# of 0.432 um steps (sites and M4 and M5 pitches) keeps the east
# partitions on the top's tracks.
set ::channel 11.664

# The strip between the slice rows carries every descriptor bit to the east
# slices and every west slice's sequencer signals past the column boundary:
# 2 x 131 + 2 x 175 = 612 wires. M4 and M6 give 36.5 tracks per um; at 60%
# use, left after the M6 supply straps and pin access, that is 28 um. The
# upper slice row then starts on a multiple of 2.16 um (rows and M4 tracks).
set ::middle_strip 29.43

# Rows east of the sequencer, between it and the east ports, for the port
# buffers: 36 sites of the core's 2.16 um east margin
set ::east_strip 1.944

proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    ord::dbu_to_microns $value
  }]
}

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 930 "No abstract of $name is loaded."
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Lower-left corner and orientation of each partition. The south row is
# mirrored so that every slice turns its port edge to the middle strip.
proc partition_places { } {
  lassign [core_box] x0 y0 x1 y1
  lassign [master_size cqe_slice] slice_width slice_height
  set west [expr { $x0 + $::west_strip }]
  set east [expr { $west + $slice_width + $::channel }]
  set north [expr { $y0 + $slice_height + $::middle_strip }]
  set sequencer [expr { $east + $slice_width + $::channel }]
  return [dict create \
    u_slice0 [list $west $north R0] \
    u_slice1 [list $east $north R0] \
    u_slice2 [list $west $y0 MX] \
    u_slice3 [list $east $y0 MX] \
    u_seq [list $sequencer $y0 R0]]
}
