# Pin placement

# Port names of each base name, bus bits in index order
proc ports { args } {
  set block [ord::get_db_block]
  set names {}
  foreach base $args {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { $name eq $base || [regexp "^[string map {[ \\[ ] \\]} $base]\\\[\[0-9\]+\\\]\$" $name] } {
        lappend found $name
      }
    }
    if { $found eq {} } {
      utl::error FLW 920 "No port matches $base."
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread pins in the given order over part of one die edge. Pins on a
# south or north edge use vertical layers, on east or west horizontal ones.
# Every spacing-th track is used, so neighbours never share a track.
proc place_edge_pins { edge from to names layers { spacing 2 } } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set low [ord::microns_to_dbu $from]
  set high [ord::microns_to_dbu $to]

  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if { $edge in {south north} } {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set count 0
    foreach track $tracks {
      if { $track >= $low && $track <= $high } {
        if { $count % $spacing == 0 } {
          lappend slots [list $track $layer_name]
        }
        incr count
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]

  set pins [llength $names]
  set free [llength $slots]
  if { $free < $pins } {
    utl::error FLW 921 "$pins pins do not fit $free tracks on the $edge edge from $from to $to um."
  }

  set index 0
  foreach name $names {
    lassign [lindex $slots [expr { int($index * $free / $pins) }]] track layer_name
    set layer [$tech findLayer $layer_name]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set length [expr { 4 * [ord::dbu_to_microns [$layer getPitch]] }]
    set position [ord::dbu_to_microns $track]
    switch $edge {
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]] ; set size [list $width $length] }
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] ; set size [list $width $length] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $position] ; set size [list $length $width] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $position] ; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts "Placed $pins pins on the $edge edge from $from to $to um"
}

# Fail when the level leaves a signal port without a position
proc check_all_pins_placed { } {
  set missing 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
      puts "Port [$bterm getName] has no position"
      incr missing
    }
  }
  if { $missing > 0 } {
    utl::error FLW 922 "$missing ports have no position."
  }
}

# One pin at a given position along an edge, moved onto the nearest track
proc place_pin_on_track { name edge position layer_name } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr { $edge in {south north} ? [$grid getGridX] : [$grid getGridY] }]
  set target [ord::microns_to_dbu $position]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $target) < abs($best - $target) } {
      set best $track
    }
  }
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length [expr { 4 * [ord::dbu_to_microns [$layer getPitch]] }]
  set along [ord::dbu_to_microns $best]
  switch $edge {
    south { set location [list $along [ord::dbu_to_microns [$die yMin]]] ; set size [list $width $length] }
    north { set location [list $along [ord::dbu_to_microns [$die yMax]]] ; set size [list $width $length] }
    west  { set location [list [ord::dbu_to_microns [$die xMin]] $along] ; set size [list $length $width] }
    east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] ; set size [list $length $width] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}
