# the tree is built after these stages, so clocks stay ideal
set ::clock_tree_built 0
read_sdc $project_dir/constraints/wear_evm_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
