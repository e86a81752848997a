# port registers against their clock's mean arrival
# A port register far from its clock's mean arrival is moved to the leaf net
# of the same gated branch, within reach, whose registers are nearest the
# mean at every corner. Returns the clock nets that changed.
proc balance_port_registers {clock limit_ps reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]

  # registers within six cells of a data port
  set skipped {core_clk ring_clk lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3 scan_en}
  set port_registers [dict create]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port in $skipped || [string match *rst_n* $port] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list [$bterm getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 7 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[dict exists $seen [$inst getName]] || ($input && ![$iterm isInputSignal])
              || (!$input && ![$iterm isOutputSignal]) || [[$inst getMaster] isBlock]} {
            continue
          }
          dict set seen [$inst getName] 1
          if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
            dict set port_registers [$inst getName] $inst
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net isSpecial]} {
              continue
            }
            if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
              lappend next $other_net
            }
          }
        }
      }
      set frontier $next
    }
  }

  # arrivals of every register of the clock, by instance
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $corners
  }

  # leaf nets: a clock buffer that drives registers only
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[dict exists $arrivals [[$iterm getInst] getName]]} {
        lappend loads [[$iterm getInst] getName]
      } else {
        set driver ""
        break
      }
    }
    if {$driver eq "" || ![llength $loads] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set sums [dict create]
    foreach load $loads {
      dict for {corner time} [dict get $arrivals $load] {
        set total [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
        dict set sums $corner [expr {$total + $time}]
      }
    }
    set mean [dict map {corner total} $sums {expr {$total / [llength $loads]}}]
    dict set leaves [$net getName] [list $net [$driver getLocation] $mean [gating_root $net]]
  }

  set changed [dict create]
  set added [dict create]
  set moved 0
  set left 0
  dict for {name inst} $port_registers {
    if {![dict exists $arrivals $name]} {
      continue
    }
    set now [off_mean [dict get $arrivals $name] $means]
    if {$now <= $limit_ps} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set current [$clock_pin getNet]
    set root [gating_root $current]
    lassign [$inst getLocation] x y
    set best ""
    set best_off $now
    dict for {leaf entry} $leaves {
      lassign $entry net location mean leaf_root
      lassign $location leaf_x leaf_y
      if {$leaf_root ne $root || $net eq $current || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach
          || ([dict exists $added $leaf] && [dict get $added $leaf] >= 3)} {
        continue
      }
      set off [off_mean $mean $means]
      if {$off < $best_off - 8.0} {
        set best $net
        set best_off $off
      }
    }
    if {$best eq ""} {
      incr left
      puts [format "clock balance: %s stays %.1f ps from the mean" $name $now]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr added [$best getName]
    dict set changed [$current getName] $current
    dict set changed [$best getName] $best
    incr moved
    puts [format "clock balance: %s from %s (%.1f ps) to %s (%.1f ps)" $name [$current getName] $now [$best getName] $best_off]
  }

  # Registers that found no later leaf get a delay buffer of their own on
  # their leaf net, from the fastest buffer to the slowest, until none is
  # early beyond the limit or one would be late beyond it.
  set early [dict create]
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $port_registers [$inst getName]]} {
      continue
    }
    set late_side 0
    dict for {corner time} $corners {
      if {$time > [dict get $means $corner]} {
        set late_side 1
      }
    }
    if {!$late_side && [off_mean $corners $means] > $limit_ps} {
      dict lappend early [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  set delays 0
  dict for {net_name registers} $early {
    set net [$block findNet $net_name]
    set xs [lmap inst $registers {lindex [$inst getLocation] 0}]
    set ys [lmap inst $registers {lindex [$inst getLocation] 1}]
    while {[$block findInst clock_delay_$delays] ne "NULL"} {
      incr delays
    }
    set buffer_name clock_delay_$delays
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] $buffer_name]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${buffer_name}_net]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    foreach inst $registers {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $delayed
    }
    incr delays
    set chosen BUFx6f_ASAP7_75t_SL
    foreach master {BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R} {
      lassign [register_spread $clock $registers] early late
      if {$early >= -$limit_ps} {
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster $master]
      lassign [register_spread $clock $registers] early late
      if {$late > $limit_ps} {
        $buffer swapMaster [[ord::get_db] findMaster $chosen]
        break
      }
      set chosen $master
    }
    lassign [register_spread $clock $registers] early late
    dict set changed $net_name $net
    puts [format "clock balance: %d registers of %s behind %s (%s), now %.1f to %.1f ps from the mean" \
      [llength $registers] $net_name $buffer_name $chosen $early $late]
  }
  puts "clock balance: $clock, [dict size $port_registers] port registers, $moved moved, $delays delay buffers, $left without a later leaf"
  return [dict values $changed]
}

# the clock gate above a clock net, or the clock port
proc gating_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
}

# worst distance from the mean over the corners, in ps
proc off_mean {times means} {
  set worst 0.0
  dict for {corner time} $times {
    set worst [expr {max($worst, abs($time - [dict get $means $corner]) * 1e12)}]
  }
  return $worst
}

# earliest and latest of the registers against the clock's mean, in ps
proc register_spread {clock registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  set early 0.0
  set late 0.0
  foreach inst $registers {
    set pin [sta::find_pin [string map {\\ {}} [$inst getName]]/CLK]
    dict for {corner time} [dict get $pins $pin] {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
    }
  }
  return [list $early $late]
}

# clock nets whose loads see too slow an edge
# The tree builder can leave a buffer tens of microns from the sinks it
# drives, and the wire then gives their inputs over 400 ps of slew at the
# slow corner. Such a net gets a buffer at the centre of its loads, which
# then carries the long wire's load alone. Returns the nets that changed.
proc split_slow_clock_nets {buffer_limit_ps register_limit_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set changed {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
        if {[[$iterm getInst] findITerm QN] ne "NULL"} {
          incr registers
        }
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      continue
    }
    set limit [expr {$registers ? $register_limit_ps : $buffer_limit_ps}]
    set worst 0.0
    foreach iterm $loads {
      set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $limit} {
      continue
    }
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    while {[$block findInst clock_split_$count] ne "NULL"} {
      incr count
    }
    set name clock_split_$count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    set split [odb::dbNet_create $block ${name}_net]
    $split setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $split
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split
    lappend changed $net $split
    puts [format "clock split: %s, %d loads at up to %.1f ps, behind %s" [$net getName] [llength $loads] $worst $name]
  }
  puts "clock split: [expr {[llength $changed] / 2}] nets"
  return $changed
}
