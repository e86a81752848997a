source [file dirname [info script]]/corners.tcl
source $flow_dir/built_timing.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/fill.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports [file dirname $::env(FLOW_OUTPUT)]
if {![grt::have_routes]} {
  error "$::env(FLOW_INPUT) holds no global routes"
}

# detailed route
# The router's passes are bounded so that a run that stops converging still
# writes its database; violations left over stand in route_drc.rpt and are
# counted below.
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -droute_end_iter 30 -verbose 1
set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/route_drc.rpt]]
puts "detailed route violations: $violations"

# The routed database is kept before fill, so that a failure after the
# router costs no second routing run.
write_db [file rootname $::env(FLOW_OUTPUT)]_unfilled.odb

# fill and supplies
fill_rows
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def

# figures on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(FLOW_OUTPUT)].spef
foreach scene {slow fast} {
  read_spef -corner $scene [file rootname $::env(FLOW_OUTPUT)].spef
}
timing_summary route
