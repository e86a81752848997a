# worst and total slack by clock, setup at the slow corner and hold at both
proc timing_summary {stage} {
  set reports $::env(FLOW_BUILD)/reports
  file mkdir $reports
  set summary [open $reports/${stage}_summary.txt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {check scene} {max slow min slow min fast} {
      # a later query frees the paths of the one before, so each is read at once
      set worst [find_timing_paths -path_group $name -path_delay $check -scenes $scene \
        -sort_by_slack -group_path_count 1]
      set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
      set failing [find_timing_paths -path_group $name -path_delay $check -scenes $scene \
        -sort_by_slack -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      puts $summary [format "%-11s %-5s %-4s wns_ps %9s tns_ps %10.1f failing_endpoints %d" \
        $name $kind $scene $wns $total [llength $failing]]
    }
  }
  close $summary
  puts [exec cat $reports/${stage}_summary.txt]
}

# extracted parasitics on a routed database, placement estimates before it
proc annotate_parasitics {} {
  global platform_dir
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    estimate_parasitics -placement
    return estimated
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [file dirname $::env(FLOW_INPUT)] [file rootname [file tail $::env(FLOW_INPUT)]].report.spef]
  write_spef $spef
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  return extracted
}
