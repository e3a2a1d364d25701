# Completion queue engine top, functional mode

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

# Completion entry reserved bits
# Hold the entry's reserved bits at 0 where they leave the sequencer. They are tied inside it,
# which its timing view cannot show, so they would count as unconstrained outputs here.
set reserved_bits {}
foreach bit {28 29 30 31 60 61 62 63 84 85 86 87 88 89 90 91 92 93 94 95} {
  lappend reserved_bits "u_seq/cqe_data\[$bit\]"
}
for {set bit 128} {$bit < 256} {incr bit} {
  lappend reserved_bits "u_seq/cqe_data\[$bit\]"
}
set_case_analysis 0 [get_pins $reserved_bits]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their Liberty has a typical view only.
# They are seen here only when the partitions are read flat, not through their timing views.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
# Limit every pin's transition to the cells' own 320 ps. The partitions' timing views carry no limit on
# their input pins, so a top wire into one would otherwise go unrepaired and unchecked: flat timing read
# 820 ps at the end of the wire from scan_in[4] into u_slice1 (run 020).
set_max_transition 320 [current_design]

# Leave the clock driver out of a timing view, which would otherwise count it into every arc.
if {!([info exists ::cqe_view_sdc] && $::cqe_view_sdc)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}

# West edge, descriptors
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 530 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 530 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# East edge, acknowledgments
set_input_delay {*}$core_outside -max 640 [get_ports {wack_valid wack_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {wack_valid wack_data[*]}]
set_output_delay {*}$core_outside -max 640 [get_ports wack_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wack_ready]

# East edge, completion entries
set_input_delay {*}$core_outside -max 590 [get_ports cqe_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cqe_ready]
set_output_delay {*}$core_outside -max 590 [get_ports {cqe_valid cqe_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cqe_valid cqe_data[*]}]

# South edge, register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

# Scan controls in the layout flow, from a register outside at the clock edge. They cross the die and
# then each partition's own buffer tree, which takes up to 480 ps, so half the period is too little here.
if {$scan_controls_free} {
  set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
}

# Scan ports, half the period outside on the chain's own clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9]
  scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[16] scan_in[17] scan_in[18] scan_in[20]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9]
  scan_out[10] scan_out[12] scan_out[13] scan_out[14] scan_out[16] scan_out[17] scan_out[18] scan_out[20]}]
set ring_scan_in [get_ports {scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[19] scan_in[21]}]
set ring_scan_out [get_ports {scan_out[3] scan_out[7] scan_out[11] scan_out[15] scan_out[19] scan_out[21]}]
set_input_delay {*}$core_outside -max 588 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 588 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2500 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 2500 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Resets
# Give the resets a clock only so that neither is left without a delay. The bound below replaces the check against the edge.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# Bound the resets instead of timing them to an edge, because they are asynchronous at the port and enter
# two-flop synchronizers here and in every partition.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Drop their hold checks, because a synchronizer may take a change in either of two cycles.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring node handshake
# Bound the paths between clk and ring_clk to one clk period. The request, the acknowledge and the core reset flag
# pass two-flop synchronizers, and the access and its answer are held while they are taken, so they settle in time.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop the hold checks between the clocks, because they are asynchronous to each other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
