# Tracker slice, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
# Sign-off holds them at 0, as the functional mode requires, and times scan shift in its own mode. The layout
# flow leaves them free and times them below, so that their nets get buffers and the paths into the scan
# flops' SI pins get hold repair.
set scan_controls_free [info exists ::env(CQE_LAYOUT_FLOW)]
if {!$scan_controls_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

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

# Core ports
set core_inputs [get_ports {in_valid in_data[*] ctx_ready post_ready fwd_valid fwd_data[*] rr_ready}]
set core_outputs [get_ports {in_ready ctx_valid ctx_slot[*] ctx_data[*] post_valid post_data[*] rr_valid rr_data[*]}]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 941 $core_inputs
# Hold: the top's wiring carries the 100 ps of skew between partitions, so a port counts from the mean edge (doc/plan.rst, Budgets).
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 941 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring ports
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min -50 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min -50 [get_ports {ring_out[*]}]

# Scan controls in the layout flow, from a register outside with half the period
if {$scan_controls_free} {
  set_input_delay {*}$core_outside -max 588 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
}

# Scan ports, chains 0 to 2 on clk and chain 3 on ring_clk
set_input_delay {*}$core_outside -max 941 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_outside -max 941 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_outside -min -50 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_outside -min -50 [get_ports {scan_out[3]}]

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
# Bound the paths between clk and ring_clk to one clk period. The request, the acknowledge and the core reset flag
# pass two-flop synchronizers, and the access and its answer are held while they are taken, so they settle in time.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop the hold checks between the clocks, because they are asynchronous to each other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Scan controls into the ring domain, layout flow only
# Bound them as their paths into clk flops are bounded, with the capture clock's latency counted, because
# the clock-to-clock bound above leaves their buffer tree 588 ps. Sign-off holds them at 0 in this mode.
if {$scan_controls_free} {
  set_max_delay 1176 -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}
