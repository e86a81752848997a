# scan shift clock on every clock root
create_clock -name scan_clk -period 10000 \
  [get_ports {core_clk ring_clk lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3}]

set_clock_uncertainty -setup 200 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clocks stay ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The sram models have only a typical view, so they take twice the derate on
# their delays and on their setup and hold checks. Check arcs take only a
# -cell_check derate, whose late factor scales setup and early factor hold.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram*]

# board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every flop shifts its chain in this mode
set_case_analysis 1 [get_ports scan_en]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# crossings' capture flops
# Here every clock root carries the scan clock, so the functional crossings
# from the lane and ring trees into the core tree, and back, become paths of
# one clock between trees of different insertion delay. scan_en is held at 1,
# so each of these scan flops loads SI and the value at its D pin is never
# stored; only their D pins' hold checks are left out. The functional mode
# times the same pins under the crossing bounds. The reset synchronizers'
# first stages are not among them, so that the reset ports keep their hold.
# scripts/shift_exceptions.tcl shows, on the layout, that each pin matched
# here is the D pin of a scan flop whose SE net is scan_en.
set shift_unused_d [get_pins {*_seen_sync.meta*/D *_pointer_sync.meta*/D *u_arm_sync.meta*/D *u_flush_sync.meta*/D *u_flush_ack_sync.meta*/D *u_locked_sync.meta*/D *u_aligned_sync.meta*/D *u_overflow_sync.meta*/D *u_request_sync.meta*/D *u_acknowledge_sync.meta*/D u_release.word*/D u_registers.access_*/D u_ring.response_data*/D}]
# D pins of the crossings' capture flops, hold only
set_false_path -hold -to $shift_unused_d
