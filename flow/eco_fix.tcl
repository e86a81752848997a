source [file dirname [info script]]/corners.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/fill.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports [file dirname $::env(FLOW_OUTPUT)]

# timing on the extracted parasitics of the last round's routes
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

# core inputs held as shift mode holds them
# Shift mode times every input from the mean arrival over every register,
# which the lane and ring trees pull ahead of the core clock's mean, so
# ref_valid missed hold at the fast corner by 5.7 ps in shift mode on run
# 26 while the functional mode passed. A second minimum delay from the
# register nearest that mean lets hold repair see the shift-mode case.
lassign [all_register_reference] reference off means all
set core_inputs [get_ports {ref_valid ref_data* ref_frame ref_symbol mf_strobe res_ready}]
set_input_delay -clock core_clk -reference_pin $reference -min 0 -add_delay $core_inputs
puts [format "core inputs also held from %s, %.1f ps from the mean of all registers" \
  [get_full_name $reference] [sta::time_sta_ui $off]]
timing_summary eco_fix_before

# cells as routed, all locked
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
set locked_here {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_here [$inst getName]
  }
}

# repair by sizing and hold buffers only
# The last round swapped the pins of one cell on run 26's worst path; a swap
# leaves the cell's place, master and orientation as they were, so its nets
# kept their routes, and the path came out at -6.0 ps where the round had
# estimated +16.3. This round neither swaps pins nor rebuffers, and keeps
# 10 ps of setup in hand for the nets that it routes again.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 5 -verbose

# changed cells legalized, the rest locked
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
check_placement -verbose

# nets of changed cells and of their row neighbours taken up
set touched [dict create]
set changed {}
set rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict lappend rows [[$inst getBBox] yMin] $inst
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    continue
  }
  lappend changed $inst
}
set reach [expr {[$block getDbUnitsPerMicron] / 5}]
foreach inst $changed {
  set box [$inst getBBox]
  foreach other [concat [list $inst] [dict get $rows [$box yMin]]] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco fix: [llength $changed] cells changed, [dict size $touched] nets to route again"

# route
global_route -end_incremental -congestion_report_file $reports/eco_fix_congestion.rpt
detailed_route -output_drc $reports/eco_fix_drc.rpt -verbose 1
set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/eco_fix_drc.rpt]]
puts "eco fix detailed route violations: $violations"

# fill, supplies and the final database
fill_rows
global_connect
check_placement -verbose
file copy -force [file dirname $::env(FLOW_INPUT)]/scan_chains.txt [file dirname $::env(FLOW_OUTPUT)]/scan_chains.txt
write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(FLOW_OUTPUT)].spef
foreach scene {slow fast} {
  read_spef -corner $scene [file rootname $::env(FLOW_OUTPUT)].spef
}
timing_summary eco_fix
