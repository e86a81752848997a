source [file dirname [info script]]/corners.tcl
source $flow_dir/timing.tcl
source $flow_dir/stage_report.tcl
set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sram clock pins off the tree
# The tree builder would put the srams on a macro tree apart from their
# registers. Each is taken off and later hung on the leaf net of the nearest
# register that shares its clock.
set sram_taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [centre [$pin getBBox]] x y
  set nearest {}
  set best 0
  foreach iterm [[$pin getNet] getITerms] {
    set register [$iterm getInst]
    if {![string match SDFH* [[$register getMaster] getName]]} {
      continue
    }
    lassign [centre [$register getBBox]] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$nearest eq {} || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  if {$nearest eq {}} {
    error "no register shares the clock of [$inst getName]"
  }
  lappend sram_taps [list $pin $nearest]
  $pin disconnect
}

# clock gates
# Synthesis leaves every gate at ICGx1, which then drives a whole gated
# subtree. Upsized in place, they took about 110 ps off the core tree.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# tree
# The platform's clock wire estimate (51 ohm/um) is far above M5's, on which
# the trunk is routed.
repair_clock_inverters
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets

foreach tap $sram_taps {
  lassign $tap pin register
  $pin connect [[$register findITerm CLK] getNet]
}
global_connect
detailed_placement

# port budgets now count from the built tree
source $flow_dir/built_timing.tcl
estimate_parasitics -placement
hold_ring_outputs
hold_reset_ports
timing_summary cts_tree

# repair
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# figures
estimate_parasitics -placement
timing_summary cts
set reports $::env(FLOW_BUILD)/reports
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene > $reports/cts_skew_$scene.txt
  report_clock_latency -scenes $scene > $reports/cts_latency_$scene.txt
}
puts [exec cat $reports/cts_skew_slow.txt]

write_db $::env(FLOW_OUTPUT)
