# cell state: place, master, orientation and the net on each pin
# A pin swap leaves place, master and orientation as they were, so the pins'
# nets are part of the state (run 26 lost 22 ps at one swapped cell whose
# nets kept their old wires).
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient] $pins]
}

proc record_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

proc changed_cells {cells} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc signal_nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# placed cells locked, so that the detailed placer moves only new cells
proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

# Cells that the resizer changed or added may move, since a wider master can
# overlap its neighbour; the rest stay locked. Cells are found again by name,
# since the resizer may have removed some. The cells locked here are released
# after the detailed placer, and only they: run 14 released every locked cell
# before it, so that the placer moved 522 buffers and inverters of the routed
# database and turned 2,292 tap cells.
proc legalize_changed {cells locked} {
  set block [ord::get_db_block]
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set same [expr {[lrange [dict get $cells $name] 0 2] eq [lrange [cell_state $inst] 0 2]}]
    $inst setPlacementStatus [expr {$same ? "LOCKED" : "PLACED"}]
  }
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# nets of changed cells and of their row neighbours, wires taken up
# The router stopped in pin access (DRT-1231, run 12) at an unchanged flop's
# pin next to a moved cell whose net had kept its wires, so the nets of every
# cell that abuts a changed one in its row (0.2 um apart at most) go too.
proc take_up_changed {cells extra_nets} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set changed [changed_cells $cells]
  set reach [expr {[$block getDbUnitsPerMicron] / 5}]
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    foreach other [dict get $rows [$box yMin]] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
        continue
      }
      if {$other ne $inst} {
        incr neighbours
      }
      foreach net [signal_nets_of $other] {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] cells changed, $neighbours neighbours in reach, [dict size $touched] nets to route again"
  return $touched
}

# changed nets routed
# Should pin access still fail at a pin, the nets of that pin's cell and of
# its neighbours within 2 um in its row are taken up and the route is run
# again.
proc route_changed {name} {
  set block [ord::get_db_block]
  set reports $::env(FLOW_BUILD)/reports
  global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt
  for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $reports/${name}_route_attempt.log
    set failed [catch {detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set handle [open $reports/${name}_route_attempt.log]
    set output [read $handle]
    close $handle
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
      error $message
    }
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    set box [$inst getBBox]
    set again 0
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin]
          || [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
        continue
      }
      foreach net [signal_nets_of $other] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr again
        }
      }
    }
    puts "eco: pin access failed at $pin_name, $again nets taken up, route attempt [expr {$attempt + 1}]"
  }
  set violations [regexp -all -line {^\s*violation type:} [exec cat $reports/${name}_drc.rpt]]
  puts "$name detailed route violations: $violations"
  return $violations
}

# extracted parasitics of the routed database, read back
# The database in memory keeps its patches, so a copy is written and
# extracted in a session of its own (flow/extract.tcl).
proc extract_routed {spef} {
  global flow_dir threads
  set copy [file rootname $spef]_extract.odb
  write_db $copy
  exec env EXTRACT_INPUT=$copy EXTRACT_SPEF=$spef EXTRACT_THREADS=$threads \
    openroad -no_init -no_splash -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
  file delete $copy
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}

# core inputs held as shift mode holds them
# Shift mode times every input from the mean arrival over every register,
# which the lane and ring trees pull ahead of the core clock's mean, so
# ref_valid missed hold at the fast corner by 5.7 ps in shift mode on run 26
# while the functional mode passed. A second minimum delay from the register
# nearest that mean lets hold repair see the shift-mode case, as it does for
# the scan inputs. That register arrives up to its distance from the mean away
# from it at some corner, and where it came later, hold repair met its margin
# against a later input than shift mode's: ref_valid kept 0.05 ps of hold at
# the fast corner in shift mode on run 32 after a repair to 5 ps, with the
# register 4.0 ps from the mean. The minimum delay is therefore taken that
# distance early, which is never later than the mean at any corner. It is
# called once parasitics are known, and once a session.
proc hold_core_inputs {} {
  if {[info exists ::core_inputs_held]} {
    return
  }
  set ::core_inputs_held 1
  lassign [all_register_reference] reference off means all
  set early [sta::time_sta_ui $off]
  set core_inputs [get_ports {ref_valid ref_data* ref_frame ref_symbol mf_strobe res_ready}]
  set_input_delay -clock core_clk -reference_pin $reference -min [expr {-$early}] -add_delay $core_inputs
  puts [format "core inputs also held from %s, %.1f ps from the mean of all registers and as early" \
    [get_full_name $reference] $early]
}

# worst setup at the slow corner and hold at both, over every clock
proc worst_slacks {} {
  set figures {}
  foreach {check scene} {max slow min slow min fast} {
    set worst {}
    foreach path [find_timing_paths -path_delay $check -scenes $scene -sort_by_slack -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq {}} {
      error "eco: no $check path at the $scene corner"
    }
    lappend figures [expr {double($worst)}]
  }
  return $figures
}

# slack of every endpoint within a window of the worst, by check and corner
proc near_endpoints {window} {
  set slacks [dict create]
  foreach {check scene} {max slow min slow min fast} {
    foreach path [find_timing_paths -path_delay $check -scenes $scene -sort_by_slack \
        -group_path_count 5000 -endpoint_path_count 1 -slack_max $window] {
      dict set slacks [list $check $scene [get_full_name [get_property $path endpoint]]] [get_property $path slack]
    }
  }
  return $slacks
}

# the worst path to an endpoint, a pin or a port, or nothing
proc endpoint_path {check scene endpoint} {
  set target [get_pins -quiet $endpoint]
  if {$target eq {}} {
    set target [get_ports -quiet $endpoint]
  }
  if {$target eq {}} {
    return {}
  }
  set path [lindex [find_timing_paths -path_delay $check -scenes $scene -to $target -group_path_count 1] 0]
  return [expr {$path eq "NULL" ? {} : $path}]
}

# The repair's estimate against the extracted parasitics of its routes. Where
# a figure moved by more than 2 ps, the endpoints that moved most are listed
# with the number of nets on their worst path whose wires were routed again.
proc compare_estimate {name estimate extracted estimate_endpoints touched} {
  set worst_change 0.0
  foreach label {"setup slow" "hold slow" "hold fast"} before $estimate after $extracted {
    set change [expr {$after - $before}]
    puts [format "%s %-10s estimate %7.1f ps  extracted %7.1f ps  change %+6.1f ps" $name $label $before $after $change]
    set worst_change [expr {max($worst_change, abs($change))}]
  }
  if {$worst_change <= 2.0} {
    puts [format "%s: estimate and extraction agree within 2 ps (%.1f ps at most)" $name $worst_change]
    return
  }
  # a later query frees the paths of the one before, so each path is read at once
  set moved {}
  dict for {key before} $estimate_endpoints {
    lassign $key check scene endpoint
    set path [endpoint_path $check $scene $endpoint]
    if {$path ne {}} {
      lappend moved [list [expr {[get_property $path slack] - $before}] $check $scene $endpoint $before [get_property $path slack]]
    }
  }
  # the worst endpoints after extraction come first, then those that moved most
  set listed {}
  foreach {check scene} {max slow min fast} {
    foreach path [find_timing_paths -path_delay $check -scenes $scene -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -slack_max 30.0] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set after [get_property $path slack]
      set key [list $check $scene $endpoint]
      set before [expr {[dict exists $estimate_endpoints $key] ? [dict get $estimate_endpoints $key] : "none"}]
      if {$before eq "none"} {
        puts [format "%s: worst %s %s after extraction %s: %.1f ps, not within 30 ps in the estimate" \
          $name [expr {$check eq "max" ? "setup" : "hold"}] $scene $endpoint $after]
      } else {
        lappend listed [list [expr {$after - $before}] $check $scene $endpoint $before $after]
      }
    }
  }
  puts [format "%s: estimate and extraction differ by up to %.1f ps; worst endpoints, then those that moved most:" $name $worst_change]
  foreach item [concat $listed [lrange [lsort -real -index 0 $moved] 0 4]] {
    lassign $item change check scene endpoint before after
    set nets [dict create]
    set failed [catch {
      set path [endpoint_path $check $scene $endpoint]
      foreach point [get_property $path points] {
        foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
          dict set nets [get_full_name $net] 1
        }
      }
    } message]
    if {$failed} {
      puts "  $endpoint: its path was not read ($message)"
      continue
    }
    set rerouted 0
    dict for {net flag} $nets {
      if {[dict exists $touched $net]} {
        incr rerouted
      }
    }
    puts [format "  %s %s %s: %.1f -> %.1f ps (%+.1f), %d of its %d nets routed again" \
      [expr {$check eq "max" ? "setup" : "hold"}] $scene $endpoint $before $after $change $rerouted [dict size $nets]]
  }
}
