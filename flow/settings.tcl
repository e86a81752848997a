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
set core_utilization 0.53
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
