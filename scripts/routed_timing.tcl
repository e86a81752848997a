# the routed database that FLOW_INPUT names (default build/flow/final/
# final.odb) at both corners, with the functional constraints of the built
# tree and the database's extracted parasitics: the common start of the
# project's own reports on a routed database
set project_dir [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(FLOW_INPUT)]} {
  set ::env(FLOW_INPUT) $project_dir/build/flow/final/final.odb
}
source $project_dir/flow/corners.tcl
source $project_dir/flow/stage_report.tcl

set ::clock_tree_built 1
read_sdc $project_dir/constraints/wear_evm_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
puts "parasitics [annotate_parasitics]"
