# Sequencer macros

source $::env(FLOW_LIB)/macros.tcl
source $::env(LEVEL_SETUP)

lassign [core_box] x0 y0 x1 y1
lassign [port_gap] gap_low gap_high

# Flank the port gap with the inner banks, pins facing east
lassign $::bank_column north_outer north_inner south_inner south_outer
set height [macro_height [macro_instance $north_inner]]
place_at [macro_instance $north_inner] $x0 [expr { $gap_high + [bank_clearance] }] MY
place_at [macro_instance $south_inner] $x0 [expr { $gap_low - [bank_clearance] - $height }] MY

# Stack the outer banks from where the inner ones landed, since the track
# snap can move a macro by a few nanometres. The 0.1 um gap covers it.
set north_top [ord::dbu_to_microns [[[macro_instance $north_inner] getBBox] yMax]]
set south_bottom [ord::dbu_to_microns [[[macro_instance $south_inner] getBBox] yMin]]
place_at [macro_instance $north_outer] $x0 [expr { $north_top + 0.1 }] MY
place_at [macro_instance $south_outer] $x0 [expr { $south_bottom - $height - 0.1 }] MY

# Put the count RAM against the east edge at mid-height, pins facing west
set ackcnt [macro_instance u_ackcnt]
set middle [expr { ($y0 + $y1) / 2 - [macro_height $ackcnt] / 2 }]
place_at $ackcnt [expr { $x1 - [macro_width $ackcnt] }] $middle R0

# Keep the pin edges clear
foreach name $::bank_column {
  pin_edge_keepout [macro_instance $name] east $::macro_pin_keepout
}
pin_edge_keepout $ackcnt west $::macro_pin_keepout
