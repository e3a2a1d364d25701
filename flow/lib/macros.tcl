# Macro placement

proc macro_instance { name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "${name}\[./\]*" [$inst getName]] } {
      return $inst
    }
    if { [[$inst getMaster] isBlock] && [$inst getName] eq $name } {
      return $inst
    }
  }
  utl::error FLW 901 "No macro instance matches $name."
}

proc macro_width { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Snap x onto the site grid of the core and place the macro against one edge
proc place_at_edge { inst x edge orient } {
  set core [[ord::get_db_block] getCoreArea]
  set site 0.054
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set y1 [ord::dbu_to_microns [$core yMax]]
  set width [macro_width $inst]
  set height [macro_height $inst]
  set x [expr { $x0 + floor(($x - $x0) / $site + 1e-6) * $site }]
  set x [expr { min($x, $x1 - $width) }]
  switch $edge {
    north { set y [expr { $y1 - $height }] }
    south { set y $y0 }
    default { utl::error FLW 902 "Unknown edge $edge." }
  }
  place_at $inst $x $y $orient
}

# place_macro moves the pins onto the routing tracks, which can push a
# macro past the core edge it was meant to touch. Step it back by whole
# track pitches (48 nm on M4 and M5), and where that overshoots the other
# edge, place it exactly where asked; the caller then keeps that location
# on the track grid.
proc place_at { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus PLACED
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  lassign [$inst getLocation] left bottom
  if { [$box xMax] > [$core xMax] } {
    set left [expr { $left - 48 * int(ceil(([$box xMax] - [$core xMax]) / 48.0)) }]
  }
  if { [$box yMax] > [$core yMax] } {
    set bottom [expr { $bottom - 48 * int(ceil(([$box yMax] - [$core yMax]) / 48.0)) }]
  }
  $inst setLocation $left $bottom
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] } {
    $inst setLocation [expr { $left + [ord::microns_to_dbu $x] - [$box xMin] }] \
      [expr { $bottom + [ord::microns_to_dbu $y] - [$box yMin] }]
  }
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] at [ord::dbu_to_microns [[$inst getBBox] xMin]]\
    [ord::dbu_to_microns [[$inst getBBox] yMin]] $orient"
}

# Keep global placement out of a strip along one side of a macro. The strip
# is soft, so repair buffers can still be legalized into it.
proc pin_edge_keepout { inst side width } {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set span [ord::microns_to_dbu $width]
  switch $side {
    west { set area [list [expr { [$box xMin] - $span }] [$box yMin] [$box xMin] [$box yMax]] }
    east { set area [list [$box xMax] [$box yMin] [expr { [$box xMax] + $span }] [$box yMax]] }
    default { utl::error FLW 903 "Unknown side $side." }
  }
  set blockage [odb::dbBlockage_create $block {*}$area]
  $blockage setSoft
  puts "Keep-out $side of [$inst getName]: $width um"
}
