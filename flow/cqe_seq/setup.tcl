# Sequencer geometry

# Same pin-edge strip as in the slice: room for the hold buffers of about
# 140 inputs a macro and for pin escape.
set ::macro_pin_keepout 4.32

# Context banks on the west edge, north to south, split by the port gap
set ::bank_column {u_ctx0 u_ctx1 u_ctx2 u_ctx3}

# Core box in microns
proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    ord::dbu_to_microns $value
  }]
}

# The slice ports enter through a 42 um gap centred on the core, which
# the top lines up with its middle strip. Its 708 pins take 38.9 um on
# alternate M4 and M6 tracks.
set ::port_gap_height 42.0
proc port_gap { } {
  lassign [core_box] x0 y0 x1 y1
  set middle [expr { ($y0 + $y1) / 2 }]
  return [list [expr { $middle - $::port_gap_height / 2 }] [expr { $middle + $::port_gap_height / 2 }]]
}

# Space between the port gap and the banks that flank it
proc bank_clearance { } {
  return [expr { $::env(MACRO_ROWS_HALO_Y) + 1.0 }]
}
