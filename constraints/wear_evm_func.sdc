# clocks
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name lane_rclk0 -period 8138.02 [get_ports lane_rclk0]
create_clock -name lane_rclk1 -period 8138.02 [get_ports lane_rclk1]
create_clock -name lane_rclk2 -period 8138.02 [get_ports lane_rclk2]
create_clock -name lane_rclk3 -period 8138.02 [get_ports lane_rclk3]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 200 [get_clocks {lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3 ring_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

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
# The block's timing model is written without the driver, which would
# otherwise count into every arc of the model.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# lanes
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival lane_rclk$lane]
  set_input_delay {*}$outside -max 3600 [get_ports lane_data$lane*]
  set_input_delay {*}$outside -min 300 [get_ports lane_data$lane*]
}

# reference, strobe, egress and results
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 470 [get_ports {ref_valid ref_data* ref_frame ref_symbol}]
set_input_delay {*}$outside -min 0 [get_ports {ref_valid ref_data* ref_frame ref_symbol}]
set_input_delay {*}$outside -max 500 [get_ports mf_strobe]
set_input_delay {*}$outside -min 0 [get_ports mf_strobe]
set_input_delay {*}$outside -max 420 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 380 [get_ports {egr_valid egr_fb* egr_ref*}]
set_output_delay {*}$outside -min 0 [get_ports {egr_valid egr_fb* egr_ref*}]
set_output_delay {*}$outside -max 420 [get_ports {res_valid res_rb* res_linear* res_nonlinear* res_last}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_rb* res_linear* res_nonlinear* res_last}]

# scan ports
# scan_en is held low, so the chains carry no data here, but an SDFH keeps its
# SI checks whatever SE is. The specification budgets the scan ports in shift
# mode only; here they take the tightest budgets of the core's own ports
# (res_ready's input, the egress outputs'). They are timed at the core clock,
# and a chain that starts or ends in another domain falls under the crossing
# bounds below.
# The flow sets the scan inputs' delays itself once the tree is built
# (flow_scan_inputs), so that its hold repair sees them as shift mode does.
if {![info exists ::flow_scan_inputs]} {
  set_input_delay {*}$outside -max 420 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
}
set_output_delay {*}$outside -max 380 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$outside -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# asynchronous resets
# Each reset pin has no input delay and feeds only first synchronizer stages,
# in its own domain and in the domains that watch it. The bound is one core
# period, the fastest clock that any of them samples with.
foreach reset {core_rst_n ring_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3} {
  # pin to first stages, one core period
  set_max_delay -ignore_clock_latency 941.176 -from [get_ports $reset]
  # the synchronizers take any phase, so there is no hold requirement
  set_false_path -hold -from [get_ports $reset]
}

# lane crossings
foreach lane {0 1 2 3} {
  # Gray write pointer into the core: only one bit moves at a time, and 900 ps
  # to the first stage keeps the bits inside one core_clk capture window
  set_max_delay -ignore_clock_latency 900 -from [get_clocks lane_rclk$lane] \
    -to [get_pins u_release.lane_read?$lane?.u_write_pointer_sync.meta*/D]
  # Gray read pointer back into the lane, bounded the same way
  set_max_delay -ignore_clock_latency 900 -from [get_clocks core_clk] \
    -to [get_pins lane_slice?$lane?.u_ingress.u_read_pointer_sync.meta*/D]
  # buffer words read under the synchronized write pointer, and the flush, arm,
  # acknowledge and status levels: one period of the faster clock, so that a
  # word has settled long before two core_clk stages announce its pointer
  set_max_delay -ignore_clock_latency 941.176 -from [get_clocks lane_rclk$lane] -to [get_clocks core_clk]
  # core to lane levels, bounded the same way
  set_max_delay -ignore_clock_latency 941.176 -from [get_clocks core_clk] -to [get_clocks lane_rclk$lane]
  # every lane crossing lands on a synchronizer or on data that it qualifies
  set_false_path -hold -from [get_clocks lane_rclk$lane] -to [get_clocks core_clk]
  # and the same toward the lane
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_rclk$lane]
}

# register ring crossings
# request and acknowledge levels with held address and data: one core period,
# so the held word is stable before the synchronized request reaches it
set_max_delay -ignore_clock_latency 941.176 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# read data and acknowledge back to the ring, bounded the same way
set_max_delay -ignore_clock_latency 941.176 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# handshake crossings have no hold requirement
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# and the same toward the ring
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# lock-up latches
# A lock-up latch joins two clock trees of a scan chain, and carries data only
# in shift mode, where the scan clock drives both. Here scan_en is low, so its
# output reaches only the SI pin of a flop that loads D, and the crossing
# bound of one core period above would time a path that carries nothing from
# the latch's opening edge. It keeps a bound of two core periods, so that the
# path stays constrained. The latches are stitched in after placement, so the
# bound stands only where they exist.
if {[llength [get_pins -quiet scan_lockup_*/Q]] > 0} {
  # latch output to the next chain's SI, two core periods
  set_max_delay -ignore_clock_latency 1882.352 -through [get_pins scan_lockup_*/Q]
}
