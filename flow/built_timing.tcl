# clocks propagated through the built tree, port budgets counted from it
set ::clock_tree_built 1
read_sdc $project_dir/constraints/wear_evm_func.sdc
# scan_en is left free in the flow, so that repair also sees the shift paths
# from each QN to the next SI. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
# A lock-up latch joins two clock trees only in shift mode, where one clock
# drives both. Under the functional clocks its path would be timed between
# unrelated periods, so the flow leaves it out.
set_false_path -through [get_pins scan_lockup_*/Q]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}]
