# Slice pins

source $::env(FLOW_LIB)/pins.tcl

# Every port faces the middle strip of the top: the south edge here, which
# the mirrored south row turns north. Clock and test pins come first, so
# they sit at the west end in both rows.
set die [[ord::get_db_block] getDieArea]
set west [expr { [ord::dbu_to_microns [$die xMin]] + 2.0 }]
set east [expr { [ord::dbu_to_microns [$die xMax]] - 2.0 }]

set order [ports clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in scan_out \
  ring_in ring_out slice_id \
  in_valid in_ready in_data \
  ctx_valid ctx_ready ctx_slot ctx_data \
  post_valid post_ready post_data \
  rr_valid rr_ready rr_data \
  fwd_valid fwd_data]
place_edge_pins south $west $east $order M5

check_all_pins_placed
