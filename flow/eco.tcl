source [file dirname [info script]]/corners.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/fill.tcl
source $flow_dir/eco_common.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
# The last round (flow/eco_last.tcl) sets its own name, its margins and its
# closing passes.
if {![info exists eco_name]} {
  set eco_name eco
  set eco_setup_margin 15
  set eco_hold_margin 5
  set eco_closing_passes 0
}
file mkdir $reports [file dirname $::env(FLOW_OUTPUT)]

# timing on the extracted parasitics of the routed database
# Every net is first estimated from placement, then the extracted parasitics
# replace the estimates of every routed net. Nets that the ECO creates or
# edits are estimated again from placement (estimate_edited_nets, and the
# resizer for its own edits); estimating a net alone crashed (signal 11 in
# computeAverageCutResistance) at an sram pin until a whole estimate had run.
# The constraints are read only after the parasitics: each port budget's
# reference register is chosen when the SDC is read, and one chosen on
# unloaded wires stood 28.4 ps from sign-off's choice at the slow corner, so
# that scan_in[0] read -9.2 ps here and -37.7 ps in sign-off (run 14).
set spef [file rootname $::env(FLOW_INPUT)].spef
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
source $flow_dir/built_timing.tcl
hold_ring_outputs
hold_reset_ports
hold_core_inputs
timing_summary ${eco_name}_before

# cells as routed
set cells [record_cells]

# repair
# Only new and resized cells may move, so the routed neighbourhood stays
# as it is.
remove_fillers
global_route -start_incremental
set locked [lock_placed]

# scan chains: no chain, nor its part in one clock domain, may end on a
# synchronizer's first stage (flow/scan.tcl keeps to this since its chains
# were first stitched; a database stitched before is mended here). The flop is
# swapped with the nearest earlier flop of its part that is no first stage,
# and the chains' report follows the swap: polarities stay with positions.
source $flow_dir/scan_mend.tcl
set chain_report [file dirname $::env(FLOW_INPUT)]/scan_chains.txt
if {![file exists $chain_report]} {
  set chain_report $::env(FLOW_BUILD)/reports/scan_chains.txt
}
set mended [scan_mend $block $chain_report \
  [file dirname $::env(FLOW_OUTPUT)]/scan_chains.txt]
puts "eco: scan chains mended at [llength $mended] synchronizer stages"

# branch buffers moved to their loads where the loads' slew exceeds 250 ps
# (sign-off allows 320), srams hung on leaf buffers of their own where
# their leaf buffer stands over 15 um from the clock pin, then port registers
# within 28 ps of their clock's mean arrival
source $flow_dir/clock_balance.tcl
set clock_touched [move_slow_clock_drivers 250.0 10.0]
lappend clock_touched {*}[sram_clock_leaves 15.0]

# early core clock branches padded toward the tree's latest sink
# The routed tree leaves a few branches early (run 24 before its ECO: 106
# sinks from 210 to 220 ps at the slow corner, against a latest register tap
# of 274 ps). Pads go in front of each branch that lies more than the reach
# below the latest sink (flow/clock_pad.tcl); the extracted parasitics are read again with the pads
# in the places of the pins that they drive, and the pads' own nets estimated.
# The last round pads again on the first round's routes. A gate whose tree
# reaches past the ceiling first drives its first buffer's loads itself
# (run 24: the spectral unit's main gate, five levels deep).
source $flow_dir/clock_tree.tcl
source $flow_dir/clock_pad.tcl
lassign [bypass_late_gate_buffers core_clk $clock_pad_ceiling_ps] bypass_moves clock_rerouted
if {[llength $bypass_moves]} {
  set bypassed_spef [file rootname $::env(FLOW_OUTPUT)]_bypassed.spef
  repin_spef $spef $bypassed_spef $bypass_moves
  set spef $bypassed_spef
  estimate_parasitics -placement
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  estimate_edited_nets [concat $scan_touched $clock_touched]
}
lassign [pad_early_branches core_clk $clock_pad_buffer $clock_pad_delay_ps $clock_pad_setup_margin_ps $clock_pad_guard_ps $clock_pad_branch_guard_ps $clock_pad_ceiling_ps $clock_pad_reach_ps $clock_pad_sink_window_ps] pad_nets pad_moves
lappend clock_touched {*}$pad_nets
if {[llength $pad_moves]} {
  set padded_spef [file rootname $::env(FLOW_OUTPUT)]_padded.spef
  repin_spef $spef $padded_spef $pad_moves
  set spef $padded_spef
}
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
estimate_edited_nets [concat $scan_touched $clock_touched]
foreach scene {slow fast} {
  report_clock_latency -clocks core_clk -scenes $scene -digits 1 > $reports/${eco_name}_clock_$scene.txt
  puts [exec cat $reports/${eco_name}_clock_$scene.txt]
}
timing_summary ${eco_name}_padded

lappend clock_touched {*}[balance_port_registers core_clk 28.0 25.0]

# The edits above leave nets on the estimator's list of changed nets, which
# the resizer refuses (EST-0104): every net is estimated again, the extracted
# parasitics put back, and the edited nets estimated once more.
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
estimate_edited_nets [concat $scan_touched $clock_touched]
timing_summary ${eco_name}_clock

# Scan flops may take a stronger drive here: the rb unit's step index flops
# (SDFHx1) start run 20's worst paths with 86 ps from clock to QN into the
# step table's decoders.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

repair_design
# Rebuffering and buffer removal build a net's tree from the global router's
# routes, which on a routed database read back do not always reach every pin
# as the resizer places it: run 28's last stage stopped with RSZ-0074 when
# buffer removal tried place4799 on net _011395_, and the same move on run
# 26's database stops the same way, also after a new global route. The ECO
# therefore sizes, swaps pins and clones only. It keeps 15 ps in hand in its
# first round, because the nets that it changes are timed on placement
# estimates and came out 11 to 13 ps slower once routed (run 20).
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
legalize_changed $cells $locked

# The legalizer moved cloned and resized cells by up to 14.3 um (run 20), so
# the nets of every changed cell are estimated again where it now stands, and
# setup is repaired once more by sizing alone.
proc changed_nets {cells} {
  set nets [dict create]
  foreach inst [changed_cells $cells] {
    foreach net [signal_nets_of $inst] {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}
estimate_edited_nets [changed_nets $cells]
timing_summary ${eco_name}_legalized
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
legalize_changed $cells $locked
estimate_edited_nets [changed_nets $cells]
timing_summary ${eco_name}_placed
check_placement -verbose
set estimate [worst_slacks]
set estimate_endpoints [near_endpoints 30.0]

# The wires of every net on a changed, moved, new or swapped cell are taken
# up and routed again, since the router keeps a routed net as it is.
set touched [take_up_changed $cells [concat $scan_touched $clock_touched $clock_rerouted]]
route_changed $eco_name

# fill and supplies
fill_rows
global_connect
check_placement -verbose
extract_routed [file rootname $::env(FLOW_OUTPUT)].spef
timing_summary $eco_name
compare_estimate $eco_name $estimate [worst_slacks] $estimate_endpoints $touched

# closing passes
# The last round repeats sizing and hold repair on its own extracted
# parasitics until they keep its margins less 2 ps, so that a rebuild whose
# routes differ by a picosecond keeps a positive slack.
for {set pass 1} {$pass <= $eco_closing_passes} {incr pass} {
  lassign [worst_slacks] setup hold_slow hold_fast
  if {$setup >= $eco_setup_margin - 2.0 && min($hold_slow, $hold_fast) >= $eco_hold_margin - 2.0} {
    break
  }
  set pass_name ${eco_name}_pass$pass
  puts [format "%s: setup %.1f ps, hold %.1f ps slow and %.1f ps fast against %.1f and %.1f ps" \
    $pass_name $setup $hold_slow $hold_fast [expr {$eco_setup_margin - 2.0}] [expr {$eco_hold_margin - 2.0}]]
  set cells [record_cells]
  remove_fillers
  global_route -start_incremental
  set locked [lock_placed]

  # Starting the incremental route puts estimates in place of the extracted
  # parasitics: run 29's first pass then saw 16.2 ps where the extraction read
  # -5.7 ps, and left the failing endpoint alone. They are read again, and
  # the pass sizes only, as run 27's last stage did, whose estimate its
  # extraction met within 1.2 ps.
  estimate_parasitics -placement
  foreach scene {slow fast} {
    read_spef -corner $scene [file rootname $::env(FLOW_OUTPUT)].spef
  }
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  legalize_changed $cells $locked
  estimate_edited_nets [changed_nets $cells]
  check_placement -verbose
  set estimate [worst_slacks]
  set estimate_endpoints [near_endpoints 30.0]
  set touched [take_up_changed $cells {}]
  route_changed $pass_name
  fill_rows
  global_connect
  check_placement -verbose
  extract_routed [file rootname $::env(FLOW_OUTPUT)].spef
  timing_summary $pass_name
  compare_estimate $pass_name $estimate [worst_slacks] $estimate_endpoints $touched
}
lassign [worst_slacks] setup hold_slow hold_fast
puts [format "%s final: setup %.1f ps, hold %.1f ps slow and %.1f ps fast (aims %.1f and %.1f ps)" \
  $eco_name $setup $hold_slow $hold_fast $eco_setup_margin $eco_hold_margin]

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
