# Sequencer macros

source $::env(FLOW_LIB)/macros.tcl
source $::env(LEVEL_SETUP)

lassign [core_box] x0 y0 x1 y1

# Stack the context banks against the west edge, pins facing east
lassign $::bank_column north_outer north_inner south_inner south_outer
set height [macro_height [macro_instance $north_outer]]
place_at [macro_instance $north_outer] $x0 [expr { $y1 - $height }] MY
place_at [macro_instance $south_outer] $x0 $y0 MY

# Stack the inner banks from where the outer ones landed, since the track
# snap can move a macro up by a few nanometres. The 0.1 um gap covers it.
set north_bottom [ord::dbu_to_microns [[[macro_instance $north_outer] getBBox] yMin]]
set south_top [ord::dbu_to_microns [[[macro_instance $south_outer] getBBox] yMax]]
place_at [macro_instance $north_inner] $x0 [expr { $north_bottom - $height - 0.1 }] MY
place_at [macro_instance $south_inner] $x0 [expr { $south_top + 0.1 }] MY

# Put the count RAM against the east edge at mid-height, pins facing west
set ackcnt [macro_instance u_ackcnt]
set middle [expr { ($y0 + $y1) / 2 - [macro_height $ackcnt] / 2 }]
place_at $ackcnt [expr { $x1 - [macro_width $ackcnt] }] $middle R0

# Keep the pin edges clear
foreach name $::bank_column {
  pin_edge_keepout [macro_instance $name] east $::macro_pin_keepout
}
pin_edge_keepout $ackcnt west $::macro_pin_keepout
