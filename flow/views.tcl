set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set views $::env(FLOW_BUILD)/views
file mkdir $views

# one corner a session
# With both corners loaded, the fast model took the slow clock-to-output.
set scene $::env(VIEW_CORNER)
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

# abstract, netlist and constraints, once, with the slow session
# They are written ahead of extraction, which drops the router's patches.
if {$scene eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/wear_evm.lef

  # fill, taps and decaps have no signal pin and stay out of the netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {$signals == 0} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/wear_evm.v

  foreach mode {func shift} {
    file copy -force $project_dir/constraints/wear_evm_$mode.sdc $views/wear_evm_$mode.sdc
  }
}

# parasitics
# The kit's extraction rules hold one corner, so both corners' files are alike.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/wear_evm_$scene.spef

# timing model
# The constraints leave out the board driver, which would count into every
# arc. Their output load would count twice, in the arrival and on the table's
# load axis, so it is taken off, and the parasitics are read only afterwards,
# because OpenSTA keeps the load of an earlier timing in the networks it has
# reduced. The port delays timed before then play no part in the model.
set ::clock_tree_built 1
set ::timing_model 1
read_sdc $project_dir/constraints/wear_evm_func.sdc
set_load 0 [all_outputs]
read_spef $views/wear_evm_$scene.spef
set written $::env(FLOW_BUILD)/model
file mkdir $written
write_timing_model -library_name wear_evm_$scene $written/wear_evm_$scene.lib

# derated arcs
# write_timing_model sets every derate aside and writes the late
# clock-to-output only, so each check and output arc is timed again here with
# the functional mode's derates and written into two libraries: the late one
# with setup, hold and the late clock-to-output, the early one with the same
# checks and the early clock-to-output. A check arc takes the model's value
# plus the change that the derates make to it. An output table is moved onto
# the block's arrival with no load and tilted to meet its arrival with the
# probe load, which also carries the wire from the output buffer to the pin.

# Every register of the block takes the rising edge at time 0, which the
# arrival at an output therefore counts from. An output fed across clocks
# has its hold cut, so its early arrival is taken unconstrained.
proc output_arrivals {} {
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach delay {max min} {
        foreach end [find_timing_paths -${rf}_to $port -path_delay $delay -unconstrained \
            -group_path_count 1 -endpoint_path_count 1] {
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          set key "$name $rf $delay"
          if {[dict exists $arrivals $key]} {
            set arrival [tcl::mathfunc::$delay $arrival [dict get $arrivals $key]]
          }
          dict set arrivals $key $arrival
        }
      }
    }
  }
  return $arrivals
}

# Every path delay end falls into one group, so each group is listed whole.
proc check_margins {} {
  set margins {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {delay check} {max setup min hold} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $delay \
          -group_path_count 1000 -endpoint_path_count 1] {
          set edge [$end target_clk_edge]
          if {$edge eq "NULL"} continue
          set clock [get_name [$edge clock]]
          set data [$end data_arrival_time]
          set latency [$end target_clk_delay]
          if {$check eq "setup"} {
            set margin [expr {$data - $latency + [$end margin]}]
          } else {
            set margin [expr {$latency - $data + [$end margin]}]
          }
          set key "$name $clock $check $rf"
          set margin [sta::time_sta_ui $margin]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

# outputs with no load and with the probe load
set probe 23.04
set unloaded [output_arrivals]
set_load $probe [all_outputs]
read_spef $views/wear_evm_$scene.spef
set loaded [output_arrivals]

# inputs launched by virtual clocks like the real ones
# Each real clock has a virtual twin, and every input is launched by each
# twin at time 0, which is timed into its own clock only. The constraints'
# own input delays are cut by a false path from every real clock, which also
# cuts the outputs, so these are timed last.
set real [all_clocks]
foreach clock $real {
  set name [get_name $clock]
  create_clock -name launch_$name -period [get_property $clock period] \
    -waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]
  set_input_delay 0 -clock launch_$name -add_delay [all_inputs -no_clocks]
}
set_false_path -from $real
foreach clock $real {
  foreach other $real {
    if {$other ne $clock} {
      set_false_path -from [get_clocks launch_[get_name $clock]] -to $other
    }
  }
}
set derated [check_margins]
unset_timing_derate
set plain [check_margins]

# both libraries from the written one
proc interpolate {axis values load} {
  set last [expr {[llength $axis] - 1}]
  set index 0
  while {$index < $last - 1 && $load > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  set x0 [lindex $axis $index]
  set x1 [lindex $axis [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc write_library {source target name side} {
  global derated plain unloaded loaded probe
  set input [open $source]
  set output [open $target.part w]
  set pin ""
  set group ""
  foreach line [split [string trimright [read $input] \n] \n] {
    if {[regexp {^library \(} $line]} {
      set line "library ($name) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set capacitance 0
    } elseif {[regexp {^\s*capacitance : ([-0-9.e]+);} $line -> value]} {
      set capacitance $value
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> group]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> axis]} {
      set axis [split [string map {" " ""} $axis] ,]
    } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
      set values [split [string map {" " ""} $values] ,]
      if {$type in {setup_rising hold_rising} && $group in {rise_constraint fall_constraint}} {
        set key "$pin $clock [string map {_rising ""} $type] [string map {_constraint ""} $group]"
        if {![dict exists $derated $key] || ![dict exists $plain $key]} {
          error "no derated figure for $key"
        }
        set shift [expr {[dict get $derated $key] - [dict get $plain $key]}]
        set values [format %.5f [expr {[lindex $values 0] + $shift}]]
      } elseif {$type eq "rising_edge" && $group in {cell_rise cell_fall}} {
        set key "$pin [string map {cell_ ""} $group] $side"
        if {![dict exists $unloaded $key] || ![dict exists $loaded $key]} {
          error "no derated arrival for $key"
        }
        set anchor [interpolate $axis $values $capacitance]
        set rise [expr {[interpolate $axis $values [expr {$capacitance + $probe}]] - $anchor}]
        set offset [expr {[dict get $unloaded $key] - $anchor}]
        set slope [expr {([dict get $loaded $key] - [dict get $unloaded $key] - $rise) / $probe}]
        set values [lmap load $axis value $values {
          format %.5f [expr {$value + $offset + $slope * ($load - $capacitance)}]
        }]
      }
      set line "${indent}values(\"[join $values ,]\");"
    }
    puts $output $line
  }
  close $input
  close $output
  file rename -force $target.part $target
}

write_library $written/wear_evm_$scene.lib $views/wear_evm_$scene.lib wear_evm_$scene max
write_library $written/wear_evm_$scene.lib $views/wear_evm_${scene}_early.lib wear_evm_${scene}_early min
puts "views of the $scene corner written to $views"
