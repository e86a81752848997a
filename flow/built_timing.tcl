# clocks propagated through the built tree, port budgets counted from it
set ::clock_tree_built 1
read_sdc $project_dir/constraints/wear_evm_func.sdc
# scan_en is left free in the flow, so that repair also sees the shift paths
# from each QN to the next SI. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}]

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

# reset ports in shift mode
# The functional mode gives the reset ports no hold requirement, since the
# synchronizers take any phase. Shift mode times them against the scan
# clock's mean arrival over every register of every tree, which missed hold
# at the core tree's synchronizers by 52.6 ps (run 13). The flow gives each
# reset port a minimum delay of minus that mean, at the corner where it is
# smallest, plus 10 ps, so that hold repair gives the paths their delay. At
# the slow corner this asks for more than shift mode does. It is called once
# parasitics are known.
proc hold_reset_ports {} {
  set sums [dict create]
  set count 0
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    set registers [dict size $pins]
    dict for {corner time} $means {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time * $registers}]
    }
    incr count $registers
  }
  set earliest [tcl::mathfunc::min {*}[lmap total [dict values $sums] {expr {$total / $count}}]]
  set bound [expr {10.0 - [sta::time_sta_ui $earliest]}]
  foreach port [get_ports *rst_n*] {
    unset_path_exceptions -hold -from $port
    set_min_delay $bound -from $port
  }
  puts "reset ports held to [format %.1f $bound] ps"
}

