# Top pins

source $::env(FLOW_LIB)/pins.tcl
source $::env(LEVEL_SETUP)
source [file join [file dirname [info script]] tracks.tcl]

lassign [core_box] x0 y0 x1 y1
set middle [expr { ($y0 + $y1) / 2 }]

# West edge: descriptors enter beside the middle strip
place_edge_pins west [expr { $middle - 13.0 }] [expr { $middle + 13.0 }] \
  [ports desc_valid desc_ready desc_data] M4

# East edge: each port level with the sequencer pin that it meets
lassign [dict get [partition_places] u_seq] seq_x seq_y
set sequencer [[ord::get_db] findMaster cqe_seq]
foreach name [ports wack_valid wack_ready wack_data cqe_valid cqe_ready cqe_data] {
  set box [[$sequencer findMTerm $name] getBBox]
  set height [expr { $seq_y + [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] }]
  place_pin_on_track $name east $height M4
}
puts "Placed the east edge pins level with the sequencer"

# South edge: clock and reset at the south-west corner, then ring and test
# pins under the west strip
set chains [ports scan_in]
set outputs [ports scan_out]
set own [concat [lrange $chains 0 15] [lrange $chains 20 21] [lrange $outputs 0 15] [lrange $outputs 20 21]]
place_edge_pins south [expr { $x0 + 0.5 }] [expr { $x0 + $::west_strip - 2.0 }] \
  [concat [ports clk rst_n ring_clk ring_rst_n scan_en test_mode ring_in] $own] M5

# South edge under the sequencer: its ring output and scan chains
set sequencer_pins [concat [ports ring_out] [lrange $chains 16 19] [lrange $outputs 16 19]]
set seq_east [expr { $seq_x + [ord::dbu_to_microns [$sequencer getWidth]] }]
place_edge_pins south [expr { $seq_x + 24.0 }] [expr { $seq_east - 2.0 }] $sequencer_pins M5

check_all_pins_placed
