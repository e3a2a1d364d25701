# Tracker slice, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the scan controls at 1, so that the chains shift and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their Liberty has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Leave the clock driver out of a timing view, which would otherwise count it into every arc.
if {!([info exists ::cqe_view_sdc] && $::cqe_view_sdc)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}

# Core ports and chains 0 to 2
set core_inputs [get_ports {in_valid in_data[*] ctx_ready post_ready fwd_valid fwd_data[*] rr_ready scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {in_ready ctx_valid ctx_slot[*] ctx_data[*] post_valid post_data[*] rr_valid rr_data[*] scan_out[0] scan_out[1] scan_out[2]}]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring ports and chain 3
set ring_inputs [get_ports {ring_in[*] scan_in[3]}]
set ring_outputs [get_ports {ring_out[*] scan_out[3]}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets and slice number
# Give these inputs a clock only so that none is left without a delay. The bound below replaces the check against the edge.
set_input_delay 0 -clock clk [get_ports {rst_n slice_id[*]}]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# Bound the resets instead of timing them to an edge, because they are asynchronous at the port and enter two-flop synchronizers.
# The slice number is tied at the top and is read in both clock domains, so it gets the same bound.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n slice_id[*]}]
# Drop their hold checks. A synchronizer may take a reset change in either of two cycles, and the slice number never changes.
set_false_path -hold -from [get_ports {rst_n ring_rst_n slice_id[*]}]

# Ring node handshake
# Bound the paths between clk and ring_clk as in the functional mode. No chain crosses between the clocks,
# so only the handshake synchronizers and the held buses are covered.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop the hold checks between the clocks, because they are asynchronous to each other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
