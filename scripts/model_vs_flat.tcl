set views $::env(VIEWS)
set scene $::env(VIEW_CORNER)
set check $::env(VIEWS_CHECK)
set side $::env(VIEW_SIDE)
set library [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views/wear_evm_$scene.lib"}]
set early [expr {[info exists ::env(VIEW_LIB_EARLY)] ? $::env(VIEW_LIB_EARLY) : "$views/wear_evm_${scene}_early.lib"}]

# the model in its top with its late and early libraries, or the routed block
# with its parasitics
if {$side eq "model"} {
  read_liberty -max $library
  read_liberty -min $early
  read_verilog $check/wear_evm_top_$scene.v
  link_design wear_evm_top
} else {
  set tag [dict get {slow SS fast FF} $scene]
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  source $platform_dir/liberty_suppressions.tcl
  foreach flavour $::env(FLOW_VT) {
    set vt [string map {VT ""} $flavour]
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
    }
  }
  foreach ram {fakeram7_2048x39 fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_liberty $platform_dir/lib/NLDM/$ram.lib
  }
  read_db $::env(FLOW_INPUT)
  read_spef $views/wear_evm_$scene.spef
}

# the same constraints on both sides: clocks at their ports, no driver
# Every port is measured from a delay of 0 at its clock, with no uncertainty,
# so setup is the period less the slack and hold the negative slack.
foreach {clock period} {core_clk 941.176 lane_rclk0 8138.02 ring_clk 8000} {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
set inputs {ref_data[0] core_clk mf_strobe core_clk res_ready core_clk lane_data0[0] lane_rclk0}
set outputs {egr_valid core_clk egr_fb[0] core_clk res_valid core_clk ring_out_valid ring_clk}
foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}

# A path end lives only until the next search, so each is read at once.
proc worst {direction port delay} {
  set ends [find_timing_paths $direction [get_ports $port] -path_delay $delay]
  if {[llength $ends] == 0} {
    error "$port has no timed path"
  }
  set end [lindex $ends 0]
  return [list [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]]]
}

proc measure {} {
  global inputs outputs
  set figures {}
  foreach {port clock} $inputs {
    set period [get_property [get_clocks $clock] period]
    set setup [expr {$period - [lindex [worst -from $port max] 0]}]
    set hold [expr {-[lindex [worst -from $port min] 0]}]
    lappend figures [list $port setup $setup] [list $port hold $hold]
  }
  foreach {port clock} $outputs {
    set late [lindex [worst -to $port max] 1]
    set early [lindex [worst -to $port min] 1]
    lappend figures [list $port clock_to_output_max $late] [list $port clock_to_output_min $early]
  }
  return $figures
}

# the functional mode's derates, on both sides
# The model carries them in its own arcs, so the SoC must set its derates on
# the model's cell back to 1, as done here, or it would derate them twice.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set rams [get_lib_cells -quiet */fakeram*]
if {[llength $rams]} {
  set_timing_derate -cell_delay -early 0.90 $rams
  set_timing_derate -cell_delay -late 1.10 $rams
}
if {$side eq "model"} {
  set model [get_lib_cells */wear_evm]
  if {[llength $model] != 2} {
    error "expected the model's late and early cells, found [llength $model]"
  }
  foreach type {-cell_delay -cell_check} {
    set_timing_derate $type -early 1.0 $model
    set_timing_derate $type -late 1.0 $model
  }
}
set figures [measure]

if {$side eq "model"} {
  set handle [open $check/model_$scene.txt w]
  foreach row $figures {
    puts $handle $row
  }
  close $handle
  puts "model figures of the $scene corner written to $check/model_$scene.txt"
  exit 0
}

# flat against model
# The model may be pessimistic by up to 15 ps and optimistic by up to 2 ps.
# It is optimistic where setup, hold or the late clock-to-output comes out
# smaller than the block's, or the early clock-to-output larger.
set handle [open $check/model_$scene.txt]
set model {}
foreach line [split [string trim [read $handle]] \n] {
  lassign $line port quantity value
  dict set model "$port $quantity" $value
}
close $handle
set handle [open $check/model_vs_flat_$scene.txt w]
set header [format "%-15s %-19s %9s %9s %11s  %s" port quantity model_ps flat_ps pessimism direction]
puts $header
puts $handle $header
set findings 0
foreach row $figures {
  lassign $row port quantity flat
  set key "$port $quantity"
  if {![dict exists $model $key]} {
    error "no model figure for $key in $check/model_$scene.txt"
  }
  set value [dict get $model $key]
  if {$quantity eq "clock_to_output_min"} {
    set pessimism [expr {$flat - $value}]
  } else {
    set pessimism [expr {$value - $flat}]
  }
  if {abs($pessimism) < 0.05} {
    set direction exact
  } elseif {$pessimism < 0} {
    set direction optimistic
  } else {
    set direction pessimistic
  }
  set line [format "%-15s %-19s %9.1f %9.1f %11.1f  %s" $port $quantity $value $flat $pessimism $direction]
  if {$pessimism < -2.0 || $pessimism > 15.0} {
    append line ", outside -2 to 15 ps"
    incr findings
  }
  puts $line
  puts $handle $line
}
close $handle
if {$findings} {
  puts "model against flat block, $scene corner: failed, $findings of [llength $figures] figures outside -2 to 15 ps"
  exit 1
}
puts "model against flat block, $scene corner: passed, [llength $figures] figures within -2 to 15 ps"
