# Top east strip rows, after the row cut

# The row halo around the sequencer takes the whole east strip. Tapcell's
# halo is one value for every partition, and an instance halo cannot leave
# the east side alone (odb orders the box, so its west side is never the
# larger), so the strip's rows are made again here, one for each core row,
# with a tap cell at both ends.
source $::env(LEVEL_SETUP)

set block [ord::get_db_block]
set core [$block getCoreArea]
set seq_box [[$block findInst u_seq] getBBox]
set strip_x [$seq_box xMax]
set strip_end [$core xMax]
if { abs([ord::dbu_to_microns [expr { $strip_end - $strip_x }]] - $::east_strip) > 0.001 } {
  utl::error FLW 932 "The east strip is [ord::dbu_to_microns [expr { $strip_end - $strip_x }]] um wide, expected $::east_strip."
}

# Orientation of the core rows, by height
set orients [dict create]
foreach row [$block getRows] {
  dict set orients [[$row getBBox] yMin] [list [$row getSite] [$row getOrient]]
}

set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap getWidth]
set count 0
foreach y [lsort -integer [dict keys $orients]] {
  lassign [dict get $orients $y] site orient
  set sites [expr { ($strip_end - $strip_x) / [$site getWidth] }]
  incr count
  odb::dbRow_create $block "ROW_EAST_$count" $site $strip_x $y $orient HORIZONTAL $sites [$site getWidth]

  # End cells as tapcell sets them: the row's orientation at the west end,
  # mirrored about the y axis at the east end
  set flipped [dict get {R0 MY MX R180} $orient]
  foreach {side x cell_orient} [list West $strip_x $orient East [expr { $strip_end - $tap_width }] $flipped] {
    set inst [odb::dbInst_create $block $tap "PHY_EDGE_ROW_EAST_${count}_$side"]
    $inst setOrient $cell_orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
}
puts "Made $count east strip rows of [ord::dbu_to_microns [expr { $strip_end - $strip_x }]] um with [expr { 2 * $count }] tap cells"
