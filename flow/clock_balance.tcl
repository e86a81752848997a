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

  estimate_edited_nets [dict values $changed]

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
    estimate_edited_nets [list $net $delayed]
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

# parasitics of edited nets
# The ECO reads the routed database's extracted parasitics; a net that it
# creates or whose pins it moves is estimated from placement instead, with the
# clock wire resistance that the routed tree showed, so that no edited net is
# timed without wire. Returns nothing.
proc estimate_edited_nets {nets} {
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL" && $sta_net ne ""} {
      est::estimate_parasitic_net $sta_net
    }
  }
  sta::delays_invalid
}

# clock nets whose loads see too slow an edge
# The tree builder left some branch buffers 50 to 70 um from the leaf buffers
# they drive (run 13: 14 leaf inputs at up to 398 ps of slew at the fast
# corner). Such a driver is moved to the centre of its loads, so that the long
# wire carries its one input pin and not all of its loads; the tree keeps its
# depth. Registers' nets are left as they are, since a buffer added in front
# of a leaf's registers would move them away from the rest of the tree.
# Returns the nets that changed.
proc move_slow_clock_drivers {buffer_limit_ps min_move_um} {
  set block [ord::get_db_block]
  set min_move [expr {$min_move_um * [$block getDbUnitsPerMicron]}]
  set changed {}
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
        if {[[$iterm getInst] findITerm A] eq "NULL"} {
          incr registers
        }
      }
    }
    if {$driver eq "" || $registers || [llength $loads] < 2
        || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $buffer_limit_ps} {
      continue
    }
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$driver getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) < $min_move} {
      continue
    }
    $driver setPlacementStatus PLACED
    $driver setLocation $x $y
    set input [[$driver findITerm A] getNet]
    lappend changed $net $input
    puts [format "clock move: %s, %d loads at up to %.1f ps, from (%.1f %.1f) to (%.1f %.1f)" [$driver getName] \
      [llength $loads] $worst [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  estimate_edited_nets $changed
  puts "clock move: [expr {[llength $changed] / 2}] drivers"
  return $changed
}

# sram clock pins on leaves of their own
# The clock stage hangs each sram on the leaf net of the register nearest its
# clock pin; that register's buffer can still stand tens of microns away, and
# the wire to the sram then slows the edge at every register of the leaf (run
# 13: 97 ps at the typical corner at u_core_reset_sync.sync, against 60). An
# sram whose clock pin is farther than the reach from its leaf buffer gets a
# copy of that buffer beside the pin, fed from the same branch net, so that
# it keeps the registers' depth in the tree. Returns the nets that changed.
proc sram_clock_leaves {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set changed {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set box [$pin getBBox]
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$driver getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
      continue
    }
    while {[$block findInst sram_clock_leaf_$count] ne "NULL"} {
      incr count
    }
    set name sram_clock_leaf_$count
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set width [[$driver getMaster] getWidth]
    set left_edge [[$inst getBBox] xMin]
    # beside the macro's pin edge; the placer legalises it into a row
    $buffer setLocation [expr {$pin_x <= $left_edge + 1000 ? $pin_x - $width - 2000 : $pin_x + 2000}] $pin_y
    $buffer setPlacementStatus PLACED
    set branch [[$driver findITerm A] getNet]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    $pin disconnect
    $pin connect $leaf
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $leaf
    lappend changed $net $branch $leaf
    puts [format "sram clock: %s from %s (%.1f um away) to %s on %s" [$inst getName] [$driver getName] \
      [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}] $name [$branch getName]]
    incr count
  }
  estimate_edited_nets $changed
  puts "sram clock: $count srams on leaves of their own"
  return $changed
}
