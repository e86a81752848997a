# run
set threads 8
set corner SS

# routing stack
set routing_layers {M1 M7}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# outline
# Fixed since RTL freeze: the core that 53% starting utilization gave then
# (run 13), so that later RTL or sizing changes cannot move the die.
set core_width 283.068
set capture_end_channel 7.0
set die_margin_x 4.536
set die_margin_y 4.59

# regions, west to east
set ingress_width 40.0
set basis_generator_width 12.0
set column_width 18.0
set matrix_channel 20.0
set capture_channel 25.0
set east_width 15.0

# keep-outs
set macro_halo 2.0
set short_row 14.0
set tap_distance 25.0

# placement
# The standard cells fill about 29% of the area that the macros leave, so the
# placer's target density sets how tightly they cluster. At 0.60 the clock
# tree and hold repair later brought 10 um bins to 80 to 91% (run 09).
set place_density 0.50
# room kept free at each SRAM's pin edge during global placement, for the hold
# buffers of its inputs: this many um of width per input pin per um of edge,
# between the bounds below
set sram_pin_room_per_density 0.9
set sram_pin_room_bounds {2.0 6.0}
set port_register_depth 3.0

# clock tree
# The core trunk is an H-tree of four columns by two rows of taps over the
# core. Buffers of the trunk and taps are sized from these lists, the gates
# from the last, and tap and gate sizes are then tuned to the mean arrival.
set trunk_columns 4
set trunk_rows 2
set trunk_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_SL
set tap_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set leaf_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_tolerance_ps 8.0
# about one buffer of the trunk, the step of a gate along its ladder
set tree_level_ps 25.0
# a gate's registers near another tap get a copy of the gate from this many
set clone_min_registers 16
# registers of one gate's copy at most, so that no copy needs a leaf tree of
# four levels, which no rung of the ladder brings level with the register
# taps (run 25's first clock stage: the spectral unit's share of 1,052
# registers 25 ps after the median from the highest rung); cutting at 160
# (run 18) gave 3,734 hold buffers against 1,005 uncut (run 17b)
set gate_share_max 400
# a gate with no more registers than this drives them with no tree below it
# (an entry of the reference buffer, 33 flops spread over its region, gave 151 ps
# of slew at the slow corner driven directly)
set gate_direct_limit 8
# clock pins of gates on one tap of gates (six in run 18, no better)
set gate_tap_fanout 12
# register counts that part gates by the depth of their leaf trees (two, three
# or four levels); one tap of run 24 carried gates of 30 and 1,062 registers,
# laddered for the deep one, and spread 212 to 338 ps
set gate_tree_classes {100 400}
set tree_tuning_rounds 8
