source [file dirname [info script]]/common.tcl
set db [ord::get_db]
set block [ord::get_db_block]

set chain_count 16
set strip_width 6.0
# The lanes come first, south to north, then the ring, then the core, so that
# the ring's flops on the north edge lie inside a chain and no chain has to
# start or end there, far from the scan pins on the south edge.
set domain_order {lane_rclk3 lane_rclk2 lane_rclk1 lane_rclk0 ring_clk core_clk}

# clock root of a net, through clock gates and buffers
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock domain
set roots [dict create]
set flops [dict create]
foreach domain $domain_order {
  dict set flops $domain {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $net]} {
    dict set roots $net [clock_root $net]
  }
  set domain [dict get $roots $net]
  if {![dict exists $flops $domain]} {
    error "flop [$inst getName] is clocked from $domain, which has no place in the chain order"
  }
  dict lappend flops $domain $inst
}

# order within a domain: by clock gate, then upright strips, west to east,
# alternately up and down
# Neighbours in a chain behind different gates sit on branches of the tree
# that it balances only coarsely, and each such shift path then needs hold
# buffers. Each gate's flops therefore follow each other, and the gates are
# taken west to east by the centre of their flops.
set strip [ord::microns_to_dbu $strip_width]
set order {}
set domain_of [dict create]
foreach domain $domain_order {
  set sums [dict create]
  foreach inst [dict get $flops $domain] {
    lassign [centre $inst] x y
    set net [[[$inst findITerm CLK] getNet] getName]
    dict lappend sums $net $x
  }
  set rank [dict create]
  set groups {}
  foreach net [dict keys $sums] {
    set xs [dict get $sums $net]
    lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $net]
  }
  set index 0
  foreach group [lsort -integer -index 0 $groups] {
    dict set rank [lindex $group 1] [incr index]
  }
  set keyed {}
  foreach inst [dict get $flops $domain] {
    lassign [centre $inst] x y
    set group [dict get $rank [[[$inst findITerm CLK] getNet] getName]]
    set column [expr {$x / $strip}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $group $column $height $x $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]] {
    set inst [lindex $item 4]
    lappend order $inst
    dict set domain_of $inst $domain
  }
  puts [format "scan domain %-11s %6d flops" $domain [llength [dict get $flops $domain]]]
}

# cut into balanced chains
# No ring flop may end a chain (see the chain ends below), so a cut that
# falls among the ring's flops moves on past them, and the chains after it
# share what is left.
set total [llength $order]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set left [expr {$chain_count - $chain}]
  set last [expr {$first + ($total - $first + $left - 1) / $left - 1}]
  while {$chain < $chain_count - 1 && [dict get $domain_of [lindex $order $last]] eq "ring_clk"} {
    incr last
  }
  lappend chains [lrange $order $first $last]
  set first [expr {$last + 1}]
}

# chain ends beside the scan pins
# Each chain starts with the flop of its first part that is nearest its
# scan_in pin, and ends with the flop of its last part that is nearest its
# scan_out pin. Both are port registers, whose clock must arrive within the
# specification's bound of the clock's mean, so they are taken in this order:
#  1. flops behind no clock gate, whose leaves hang on the register taps that
#     the tree tunes to one arrival;
#  2. flops behind a gate with a leaf tree of its own, which the clock balance
#     can still move. Run 17e ended three chains on such flops (u_basis and
#     the spectral multiplier), whose deeper leaf trees arrived 58 to 71 ps
#     after the mean at the slow corner, and the balance found no earlier leaf;
#  3. any flop of the domain.
# A level that the chain's own flops cannot serve is looked for first among
# the inner flops of the other chains (the reference buffer's 2,376 flops lie
# wholly behind gates that drive them directly and span about three chains);
# chain lengths then differ by a flop or two.
# A chain that ends in a lane domain ends on a word of the lane buffer: its
# flop drives the scan output, which the functional mode times at the core
# clock, and the buffer words are the only lane flops that the crossing list
# lets reach it. Run 17r ended chain 2 on lane 0's Gray write pointer, whose
# crossing then reached scan_out[2] as well.
# No end is a synchronizer stage. Each move changes one neighbour of the chain.
proc pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# 0 behind no gate, 1 behind a gate with a leaf tree, 2 behind a gate that
# drives its flops directly
proc gate_level {inst} {
  global gate_direct_limit
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set loads 0
  foreach load [[[$inst findITerm CLK] getNet] getITerms] {
    incr loads [$load isInputSignal]
  }
  return [expr {$loads > $gate_direct_limit ? 1 : 2}]
}
proc may_end_chain {inst domain position} {
  if {$position ne "end" || $domain eq "core_clk"} {
    return 1
  }
  return [string match {*u_ingress.buffer\[*\].payload*} [string map {\\ {}} [$inst getName]]]
}
proc nearest_member {members domain_of domain point position level} {
  lassign $point px py
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    if {[dict get $domain_of $inst] ne $domain || [string match *meta* [$inst getName]]
        || [gate_level $inst] > $level || ![may_end_chain $inst $domain $position]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}
set reserved [dict create]
set ends [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  foreach {position pin_name member} [list start scan_in 0 end scan_out end] {
    set domain [dict get $domain_of [lindex $members $member]]
    set point [pin_point [$block findBTerm "$pin_name\[$chain\]"]]
    set candidates [lmap inst $members {expr {[dict exists $reserved $inst] ? [continue] : $inst}}]
    set borrowed {}
    for {set other 0} {$other < $chain_count} {incr other} {
      if {$other != $chain} {
        foreach inst [lrange [lindex $chains $other] 1 end-1] {
          if {![dict exists $reserved $inst]} {
            lappend borrowed $inst
          }
        }
      }
    }
    set inst {}
    foreach level {0 1 2} {
      set index [nearest_member $candidates $domain_of $domain $point $position $level]
      if {$index >= 0} {
        set inst [lindex $candidates $index]
        break
      }
      set index [nearest_member $borrowed $domain_of $domain $point $position $level]
      if {$index >= 0} {
        set inst [lindex $borrowed $index]
        break
      }
    }
    if {$inst eq {}} {
      error "chain $chain: no flop of $domain may be its $position"
    }
    if {[lsearch -exact $candidates $inst] < 0} {
      puts "chain $chain: its $position is [$inst getName] (gate level $level), taken from another chain"
    } else {
      puts "chain $chain: its $position is [$inst getName] (gate level $level)"
    }
    dict set reserved $inst 1
    dict set ends $chain $position $inst
  }
}
set placed_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set middle [lmap inst [lindex $chains $chain] {expr {[dict exists $reserved $inst] ? [continue] : $inst}}]
  lappend placed_ends [concat [list [dict get $ends $chain start]] $middle [list [dict get $ends $chain end]]]
}
set chains $placed_ends

# Neither a chain nor its part in one clock domain may end on a
# synchronizer's first stage: the stage would then feed the scan output or a
# lock-up latch, a second load beside its second stage. Such a flop is swapped
# with the nearest earlier flop of its part that is no first stage.
proc segment_end {members domain_of index} {
  set last [expr {[llength $members] - 1}]
  return [expr {$index == $last || [dict get $domain_of [lindex $members [expr {$index + 1}]]]
                ne [dict get $domain_of [lindex $members $index]]}]
}
set fixed {}
foreach members $chains {
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    if {![string match *meta* [$inst getName]] || ![segment_end $members $domain_of $index]} {
      continue
    }
    set swapped 0
    for {set earlier [expr {$index - 1}]} {$earlier >= 0} {incr earlier -1} {
      set candidate [lindex $members $earlier]
      if {[dict get $domain_of $candidate] ne [dict get $domain_of $inst]} {
        break
      }
      if {![string match *meta* [$candidate getName]]} {
        set members [lreplace $members $earlier $earlier $inst]
        set members [lreplace $members $index $index $candidate]
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      error "chain part ends on synchronizer [$inst getName] with no other flop of its domain before it"
    }
  }
  lappend fixed $members
}
set chains $fixed

# scan-in buffers beside their pins
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
proc place_near {inst x y} {
  global core
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latches 0
set listing {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  place_near $buffer {*}[pin_centre $scan_in]

  lappend listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $members]"
  set previous_domain {}
  set previous_inst {}
  set inversions 0
  foreach inst $members {
    set domain [dict get $domain_of $inst]

    # lock-up latch where the chain leaves one clock tree for another
    if {$previous_domain ne {} && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $previous
      place_near $latch {*}[centre $previous_inst]
      lappend listing "  latch [$latch getName] $previous_domain $domain"
      incr latches
    }

    set select [$inst findITerm SI]
    $select disconnect
    $select connect $previous
    set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
    lappend listing "  flop [$inst getName] $domain $polarity"
    set previous [[$inst findITerm QN] getNet]
    incr inversions
    set previous_domain $domain
    set previous_inst $inst
  }

  # the scan output's port buffer leaves its tie for the last flop
  set driver {}
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  set tie_left 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr tie_left
    }
  }
  if {!$tie_left} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  lappend listing "  end [expr {$inversions % 2 ? "inverted" : "true"}]"
}
puts "scan chains: $chain_count, flops: $total, lock-up latches: $latches"

# chain description for the shift simulation
file mkdir $::env(FLOW_BUILD)/reports
set report [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
puts $report "# generated by flow/scan.tcl"
puts $report "# Every flop is an SDFH, which has only QN, so each one inverts the shifted bit."
puts $report "# A flop line gives the polarity of the bit it holds relative to the bit"
puts $report "# applied at scan_in, and the end line that of scan_out. Lock-up latches"
puts $report "# (DLLx1, open while their clock is low) do not invert."
puts $report [join $listing \n]
close $report

global_connect
detailed_placement
check_placement -verbose

write_db $::env(FLOW_OUTPUT)
