source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

estimate_parasitics -placement

# slack by clock at the slow corner
set summary [open $reports/place_summary.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  # a later query frees the paths of the one before, so each is read at once
  set worst [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
  set failing [find_timing_paths -path_group $name -sort_by_slack -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $summary [format "%-12s wns_ps %10s tns_ps %10.1f failing_endpoints %d" $name $wns $total [llength $failing]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.txt
report_tns > $reports/place_tns.txt
report_wns >> $reports/place_tns.txt

# constraints
check_setup -verbose > $reports/place_check_setup.txt
# endpoints that check_setup lists but a set_max_delay bounds are constrained
tee -quiet -variable listing {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
foreach line [split $listing \n] {
  set pin [string trim $line]
  if {$pin ne "" && ![string match Warning* $pin]
      && ![llength [find_timing_paths -to [get_pins $pin] -group_path_count 1]]} {
    incr unconstrained
  }
}
puts $summary "unconstrained_endpoints $unconstrained"

# cells and area
set cells 0
set slvt 0
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
puts $summary "placed_cells $cells"
puts $summary "macros $macros"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
tee -quiet -variable area {report_design_area}
puts $summary [string trim $area]
close $summary
puts [exec cat $reports/place_summary.txt]

# layout picture
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/place.png
