# Sequencer pins

source $::env(FLOW_LIB)/pins.tcl
source $::env(LEVEL_SETUP)

lassign [core_box] x0 y0 x1 y1
set middle [expr { ($y0 + $y1) / 2 }]

# Slice ports of one slice, in the order of the slice's own edge
proc slice_ports { slice } {
  set names {}
  foreach base {ctx_valid ctx_ready ctx_slot ctx_data post_valid post_ready post_data
                rr_valid rr_ready rr_data fwd_valid fwd_data} {
    set bits [ports $base]
    set width [expr { [llength $bits] / 4 }]
    lappend names {*}[lrange $bits [expr { $slice * $width }] [expr { ($slice + 1) * $width - 1 }]]
  }
  return $names
}

# West edge: the port gap faces the middle strip of the top. The south row
# of slices takes the lower half, the north row the upper half, and the
# clocks, resets, test controls and the ring input from slice 3 sit between
# them. Each half needs 19.2 um for its 350 pins, which leaves the middle
# 1.5 um.
lassign [port_gap] gap_low gap_high
set south_row [concat [slice_ports 3] [slice_ports 2]]
set north_row [concat [slice_ports 1] [slice_ports 0]]
set centre [ports clk rst_n ring_clk ring_rst_n scan_en test_mode ring_in]
place_edge_pins west $gap_low [expr { $middle - 1.0 }] $south_row {M4 M6}
place_edge_pins west [expr { $middle - 0.75 }] [expr { $middle + 0.75 }] $centre M4
place_edge_pins west [expr { $middle + 1.0 }] $gap_high $north_row {M4 M6}

# East edge: acknowledgments below the count RAM, completion entries above it
set ackcnt_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
set ackcnt_half [expr { $ackcnt_height / 2 + $::env(MACRO_ROWS_HALO_Y) }]
place_edge_pins east [expr { $middle - $ackcnt_half - 8.0 }] [expr { $middle - $ackcnt_half }] \
  [ports wack_valid wack_ready wack_data] M4
place_edge_pins east [expr { $middle + $ackcnt_half }] [expr { $middle + $ackcnt_half + 30.0 }] \
  [ports cqe_valid cqe_ready cqe_data] M4

# South edge: ring output and scan chains, above the top's own ports. The
# clock, reset and test inputs come from the top's south-west corner and
# enter through the port gap, since the top has no rows along the south edge.
place_edge_pins south [expr { $x0 + 24.0 }] [expr { $x1 - 2.0 }] \
  [ports ring_out scan_in scan_out] M5

check_all_pins_placed
