source [file dirname [info script]]/corners.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/fill.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
# The last round (flow/eco_last.tcl) sets its own name and a smaller margin.
if {![info exists eco_name]} {
  set eco_name eco
  set eco_setup_margin 15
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
timing_summary ${eco_name}_before

# cells as routed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# repair
# Only new and resized cells may move, so the routed neighbourhood stays
# as it is.
remove_fillers
global_route -start_incremental
# The cells locked here are released after the detailed placer, and only
# they: run 14 released every locked cell before it, so that the placer moved
# 522 buffers and inverters of the routed database, turned 2,292 tap cells
# and moved 66 of them, whose neighbours' nets were then routed again.
set locked_here {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_here [$inst getName]
  }
}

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
# Rebuffering builds a changed net from its global route, which on run 17's
# routed database reached one of three pins (RSZ-0074 with the incremental
# route open, signal 11 without it), so the ECO's setup repair sizes, swaps
# and clones only. It keeps 15 ps in hand, because the nets that it changes
# are timed on placement estimates and came out 11 to 13 ps slower once
# routed (run 20 and two trials on its routed database: +0.1 to -11.0, +5.2
# to -7.9, +6.0 to -5.5 ps).
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -verbose
repair_timing -hold -hold_margin 5 -verbose

# Cells that the resizer changed or added may move, since a wider master can
# overlap its neighbour; the rest stay locked. Cells are found again by name,
# since the resizer may have removed some.
proc legalize_changed {} {
  global block locked_here placed
  foreach name $locked_here {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach name $locked_here {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}
legalize_changed

# The legalizer moved cloned and resized cells by up to 14.3 um (run 20), so
# the nets of every changed cell are estimated again where it now stands, and
# setup is repaired once more by sizing alone.
proc changed_nets {} {
  global block placed
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]
        && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}
estimate_edited_nets [changed_nets]
timing_summary ${eco_name}_legalized
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -verbose
legalize_changed
estimate_edited_nets [changed_nets]
timing_summary ${eco_name}_placed
check_placement -verbose

# The wires of every net on a changed, moved or new cell are taken up and
# routed again, since the router keeps a routed net as it is.
set touched [dict create]
foreach net [concat $scan_touched $clock_touched $clock_rerouted] {
  dict set touched [$net getName] $net
}
proc take_up {inst touched_name} {
  upvar $touched_name touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set changed {}
set rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  dict lappend rows [[$inst getBBox] yMin] $inst
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
    continue
  }
  lappend changed $inst
  take_up $inst touched
}

# The router stopped in pin access (DRT-1231, run 12) at an unchanged flop's
# pin next to a moved cell, whose net had kept its wires. The nets of every
# cell that abuts a changed one in its row (0.2 um apart at most) are taken
# up too.
set reach [expr {[$block getDbUnitsPerMicron] / 5}]
set neighbours [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  foreach other [dict get $rows [$box yMin]] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
      continue
    }
    take_up $other touched
    dict set neighbours [$other getName] 1
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells changed, [dict size $neighbours] cells in reach, [dict size $touched] nets to route again"

# route the changed nets
# Should pin access still fail at a pin, the nets of that pin's cell and of
# its neighbours within 2 um in its row are taken up and the route is run
# again.
global_route -end_incremental -congestion_report_file $reports/${eco_name}_congestion.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeFileBegin $reports/${eco_name}_route_attempt.log
  set failed [catch {detailed_route -output_drc $reports/${eco_name}_drc.rpt -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set handle [open $reports/${eco_name}_route_attempt.log]
  set output [read $handle]
  close $handle
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    error $message
  }
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$inst eq "NULL"} {
    error $message
  }
  set again [dict create]
  set box [$inst getBBox]
  foreach other [dict get $rows [$box yMin]] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= [$box xMin] - 10 * $reach && [$other_box xMin] <= [$box xMax] + 10 * $reach} {
      take_up $other again
    }
  }
  foreach net [dict values $again] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: pin access failed at $pin_name, [dict size $again] nets taken up, route attempt [expr {$attempt + 1}]"
}
set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/${eco_name}_drc.rpt]]
puts "eco detailed route violations: $violations"

# fill and supplies
fill_rows
global_connect
check_placement -verbose

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(FLOW_OUTPUT)].spef
foreach scene {slow fast} {
  read_spef -corner $scene [file rootname $::env(FLOW_OUTPUT)].spef
}
timing_summary $eco_name
