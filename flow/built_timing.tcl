# clocks propagated through the built tree, port budgets counted from it
set ::clock_tree_built 1
set ::flow_scan_inputs 1
read_sdc $project_dir/constraints/wear_evm_func.sdc
# scan_en is left free in the flow, so that repair also sees the shift paths
# from each QN to the next SI. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}]

# electrical limits
# Sign-off holds data pins to the libraries' 320 ps and clock pins to 60 ps at
# the typical corner. The flow repairs at the slow corner and from estimated
# wires, so it keeps margin: 290 ps on data pins, and 75 ps on clock pins,
# about what 60 ps at the typical corner becomes at the slow one.
set_max_transition 290 [current_design]
set_max_transition 75 -clock_path [all_clocks]

# ring outputs in shift mode
# Shift mode holds every output to the scan clock's mean arrival, which the
# core tree sets, while the ring's outputs leave its short tree and missed
# that hold by 95 ps (run 12). The flow holds them to the core clock's latest
# mean arrival, so that hold repair gives them the delay. It is called once
# parasitics are known.
proc hold_ring_outputs {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set latest [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $means]]]
  set_min_delay [expr {$latest + 10.0}] -to [get_ports {ring_out_valid ring_out_data*}]
  puts "ring outputs held to [format %.1f [expr {$latest + 10.0}]] ps"
}

# the register nearest the mean of all registers
# Shift mode times every input from the scan clock's mean arrival over every
# register of every tree. Returns the core register whose arrival is nearest
# that mean at every corner, its largest distance from it, the means by
# corner, and every register's latencies by clock and corner.
proc all_register_reference {} {
  set sums [dict create]
  set count 0
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $all {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
      }
      incr count
    }
  }
  set means [dict map {corner total} $sums {expr {$total / $count}}]
  set reference {}
  set best 0
  dict for {pin corners} [dict get $all core_clk] {
    set off 0.0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    if {$reference eq {} || $off < $best} {
      set reference $pin
      set best $off
    }
  }
  return [list $reference $best $means $all]
}

# scan inputs
# The functional mode times scan_in from the core clock's mean arrival, shift
# mode from the mean of every register, which the lane and ring trees pull
# earlier; the flow's hold repair saw only the first, and shift mode missed
# hold by 5.4 ps at the fast corner on three paths from scan_in[5] (run 17e).
# OpenSTA keeps one reference pin for a port's minimum and maximum delay, so
# the flow times both from the register nearest the mean of all registers:
# the minimum 10 ps early, as for the reset ports, and the maximum raised by
# the most that this register arrives before the core clock's mean at any
# corner, so that it asks at least the functional budget of 420 ps.
proc time_scan_inputs {} {
  lassign [all_register_reference] reference off means all
  lassign [::clock_arrival::measure core_clk] name pins core_means
  if {$reference eq {} || ![dict size $core_means]} {
    error "scan inputs: the clock tree gives no register arrivals"
  }
  set raise 0.0
  dict for {corner time} [dict get $all core_clk $reference] {
    set raise [expr {max($raise, [dict get $core_means $corner] - $time)}]
  }
  set scan_inputs [get_ports scan_in*]
  set_input_delay -clock core_clk -reference_pin $reference -max [expr {420.0 + [sta::time_sta_ui $raise]}] $scan_inputs
  set_input_delay -clock core_clk -reference_pin $reference -min -10 $scan_inputs
  puts [format "scan inputs timed from %s, %.1f ps from the mean of all registers; maximum raised by %.1f ps" \
    [get_full_name $reference] [sta::time_sta_ui $off] [sta::time_sta_ui $raise]]
}
time_scan_inputs

# reset ports in shift mode
# The functional mode gives the reset ports no hold requirement, since the
# synchronizers take any phase. Shift mode times them from the scan clock's
# mean arrival over every register of every tree, which missed hold at the
# core tree's synchronizers by 52.6 ps (run 13). A single minimum delay
# cannot follow that mean from corner to corner, and one taken at the fast
# corner asked 80 ps too much at the slow one (run 14). Each reset port
# therefore gets a minimum input delay at the core register whose arrival is
# nearest the mean of all registers at every corner, 10 ps early, so that
# hold repair sees each corner as shift mode does. Captures in the lane and
# ring domains, where the crossings carry no hold check from the core clock,
# get an input delay on their own clock of that mean at the fast corner,
# which asks more than shift mode at the slow one. It is called once
# parasitics are known, and once a session.
proc hold_reset_ports {} {
  if {[info exists ::reset_ports_held]} {
    return
  }
  set ::reset_ports_held 1
  lassign [all_register_reference] reference best means all
  set fast_mean [sta::time_sta_ui [tcl::mathfunc::min {*}[dict values $means]]]
  set ports [get_ports *rst_n*]
  foreach port $ports {
    unset_path_exceptions -hold -from $port
  }
  set_input_delay -clock core_clk -reference_pin $reference -10 $ports
  foreach clock [all_clocks] {
    if {[get_name $clock] ne "core_clk"} {
      set_input_delay -clock $clock [expr {$fast_mean - 10.0}] -add_delay $ports
    }
  }
  puts [format "reset ports held from %s, %.1f ps from the mean of all registers; other clocks from %.1f ps" \
    [get_full_name $reference] [sta::time_sta_ui $best] [expr {$fast_mean - 10.0}]]
}
