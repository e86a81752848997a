source [file dirname [info script]]/common.tcl

proc bits {name msb lsb} {
  set names {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# pin order
# Each edge is listed in the order its pins are placed: west and east from
# north to south, north and south from west to east.
set west {}
foreach lane {0 1 2 3} {
  lappend west {*}[bits lane_data$lane 65 33]
  lappend west lane_rclk$lane lane_rst_n$lane
  lappend west {*}[bits lane_data$lane 32 0]
}
lappend west ref_valid ref_frame ref_symbol {*}[bits ref_data 31 0] mf_strobe

set east [list egr_valid {*}[bits egr_fb 31 0] {*}[bits egr_ref 31 0] \
  res_valid res_ready {*}[bits res_rb 8 0] {*}[bits res_linear 31 0] {*}[bits res_nonlinear 31 0] res_last]

set north_ring [list ring_in_valid {*}[bits ring_in_data 15 0] ring_clk ring_rst_n \
  ring_out_valid {*}[bits ring_out_data 15 0]]
set north_core [list core_clk core_rst_n]

set south [list scan_en {*}[bits scan_in 15 0] {*}[bits scan_out 15 0]]

# placement along the edges
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set pin_depth 0.24
set pin_width 0.024

proc spread {edge pins first last} {
  global die_right die_top pin_depth pin_width pin_layer_horizontal pin_layer_vertical
  set count [llength $pins]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
  set position $first
  foreach pin $pins {
    switch $edge {
      west  { set layer $pin_layer_horizontal; set size [list $pin_depth $pin_width]; set location [list 0 $position] }
      east  { set layer $pin_layer_horizontal; set size [list $pin_depth $pin_width]; set location [list $die_right $position] }
      north { set layer $pin_layer_vertical; set size [list $pin_width $pin_depth]; set location [list $position $die_top] }
      south { set layer $pin_layer_vertical; set size [list $pin_width $pin_depth]; set location [list $position 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set inset 2.0
spread west $west [expr {$core_top - $inset}] [expr {$core_bottom + $inset}]
spread east $east [expr {$core_top - $inset}] [expr {$core_bottom + $inset}]
spread south $south [expr {$core_left + $inset}] [expr {$core_right - $inset}]

# core clock at the centre of the north edge, the ring west of it
set centre [expr {($core_left + $core_right) / 2}]
spread north $north_core $centre [expr {$centre + 1.0}]
spread north $north_ring [expr {$centre - 40.0}] [expr {$centre - 4.0}]

# every port must have been placed
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $::env(FLOW_OUTPUT)
