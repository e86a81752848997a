# pad buffers of the core clock tree
# BUFx2 is the tree's weakest buffer of its own threshold voltage. Driving one
# clock pin beside it, it adds about 19 ps at the slow corner and 13 ps at
# the fast one (run 20c's routed database, scripts/clock_report.tcl's
# parasitics).
set clock_pad_buffer BUFx2_ASAP7_75t_SL
set clock_pad_delay_ps {18.0 12.0}
# a pad may not take a register's paths below this much setup slack (run 21
# kept 20 ps; the ECO's setup repair, with 15 ps in hand, follows the pads)
set clock_pad_setup_margin_ps 10.0
# a branch is padded only as far as its latest sink stays this much below the
# tree's latest sink at each corner: run 21's second round put a pad 20 ps
# over its estimate and the insertion over its limit
set clock_pad_guard_ps {3.0 2.0}
# A pad that drives a buffer or a gate is slower than one that drives a
# flop (run 23, late arrivals at the slow corner: 22.1 ps in front of a
# BUFx16f, 16.9 ps in front of a flop), so a branch's chain keeps this
# guard instead.
set clock_pad_branch_guard_ps {6.0 4.0}
# Pads raise a branch only to this far below the tree's latest sink at each
# corner, so that they mend the early sinks and leave the rest of the tree as
# the clock stage built it. The late arrivals at the slow corner run about
# 1.07 times the mean arrival, so a skew of 65 ps there is a spread of about
# 60 ps in the mean, and the reach keeps 20 ps of that for pads that come out
# late (run 23: up to 20 ps over their estimate).
set clock_pad_reach_ps {40.0 35.0}
# A sink gets a chain of its own only when it would still lie this far
# below the padded arrival, so that chains stay at the sinks that would
# break the skew limit: run 23 put 1,673 chains in front of single flops,
# and the router then left 889 markers.
set clock_pad_sink_window_ps 20.0
# and no branch passes this arrival at the slow corner, whatever the latest
# sink: with the late derate the insertion then stays under 350 ps, where
# run 23's second round, padding to a latest sink that its first round had
# moved up by 6 ps, would carry the tree over it
set clock_pad_ceiling_ps 320.0

# early branches of a clock tree padded toward its latest sink
# Every buffer, inverter or gate of the tree whose latest sink arrives at
# least a pad's delay (and the guard) before the padded arrival (the tree's
# latest sink less the reach, or the ceiling where that is lower) at both
# corners gets a chain of pad buffers in front of its input: as many as its
# gap holds at both corners, so that no branch passes the padded arrival and
# the insertion stays where it was. The tree is walked from the root, and a branch's gap
# counts the pads already put above it, so that delay goes as high in the
# tree as it serves every sink below. Arrivals are the mean of the early and
# late arrival, srams included, on the parasitics that the caller has read.
# A pad delays the paths that start at the sinks below it, so the delay above
# a sink stays within the setup slack of its outputs less margin_ps, at the
# slow corner (the paths that end there gain it). A sink that its branch
# leaves more than the sink window below the padded arrival gets a chain of
# its own in front of its clock pin, within its own setup slack.
#
# A pad changes the pins of the net that fed its branch, and the ECO routes
# that net again, so no pad goes on a net that leads to the latest sinks:
# its branches are padded one level down instead, and the latest sinks keep
# their extracted routes.
#
# The pads are placed at the pins that they drive, for the caller to
# legalize. The net that fed a padded branch now ends at the chain's first
# pad instead of the branch's pin: estimating that net alone from placement
# put 37 ps on the latest sink of run 20c's routed tree, and keeping its
# extracted parasitics dropped its wire to the moved pin, so the caller
# renames the pin in the extracted parasitics (repin_spef). Returns the pads'
# own nets and the moved pins, {old_instance old_pin new_instance new_pin}.
proc pad_early_branches {clock buffer delays margin_ps guards branch_guards ceiling_ps reach_ps sink_window_ps} {
  set block [ord::get_db_block]
  set root_net [[$block findBTerm $clock] getNet]
  set corners {slow fast}

  # arrival of every sink of the clock, by instance and corner
  set arrival [dict create]
  set all [::clock_arrival::latencies {}]
  dict for {pin times} [dict get $all $clock] {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] \
      [lmap corner $corners {expr {[dict get $times $corner] * 1e12}}]
  }

  # setup slack of the paths that start at each sink, at the slow corner
  set launch [dict create]
  dict for {pin times} [dict get $all $clock] {
    set worst 1e9
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
    dict set launch [[sta::sta_to_db_inst [$pin instance]] getName] $worst
  }

  # the tree: input pin, children, latest sink at each corner and smallest
  # launch slack below each buffer, inverter or gate
  set nodes [dict create]
  set order {}
  set frontier [list [list $root_net {}]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net parent
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[regexp {^(BUF|INV|ICG)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          dict set nodes $name [list $iterm {} {-1e9 -1e9} 1e9 {}]
          lappend order [list $name $parent]
          lappend next [list [$output getNet] $name]
        } elseif {[dict exists $arrival $name] && $parent ne {}} {
          lassign [dict get $nodes $parent] pin children latest slack sinks
          dict set nodes $parent [list $pin $children \
            [lmap a $latest b [dict get $arrival $name] {expr {max($a, $b)}}] \
            [expr {min($slack, [dict get $launch $name])}] [concat $sinks [list $iterm]]]
        }
      }
    }
    set frontier $next
  }
  foreach item [lreverse $order] {
    lassign $item name parent
    if {$parent ne {}} {
      lassign [dict get $nodes $parent] pin children latest slack sinks
      lassign [dict get $nodes $name] - - child_latest child_slack
      dict set nodes $parent [list $pin [concat $children [list $name]] \
        [lmap a $latest b $child_latest {expr {max($a, $b)}}] [expr {min($slack, $child_slack)}] $sinks]
    }
  }
  set roots [lmap item $order {expr {[lindex $item 1] eq {} ? [lindex $item 0] : [continue]}}]
  set limits {}
  foreach index {0 1} {
    lappend limits [tcl::mathfunc::max {*}[lmap name $roots {lindex [dict get $nodes $name] 2 $index}]]
  }
  set latest_sinks $limits
  set limits [lmap limit $limits reach $reach_ps {expr {$limit - $reach}}]
  lset limits 0 [expr {min([lindex $limits 0], $ceiling_ps)}]

  # nets that lead to the latest sink at either corner
  set kept [dict create]
  foreach index {0 1} {
    set level $roots
    while {[llength $level]} {
      set latest_child {}
      foreach name $level {
        if {[lindex [dict get $nodes $name] 2 $index] >= [lindex $latest_sinks $index] - 0.05} {
          set latest_child $name
          break
        }
      }
      if {$latest_child eq {}} {
        break
      }
      set inst [$block findInst $latest_child]
      set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
      dict set kept [[$output getNet] getName] 1
      set level [lindex [dict get $nodes $latest_child] 1]
    }
  }

  # walk from the roots with the delay already put above each branch
  set ::clock_pad_state [dict create block $block buffer $buffer padded 0 nets {} moves {}]
  set chains 0
  set slack_bound 0
  set sink_chains 0
  set stack [lmap name $roots {list $name {0.0 0.0}}]
  while {[llength $stack]} {
    lassign [lindex $stack end] name above
    set stack [lrange $stack 0 end-1]
    lassign [dict get $nodes $name] pin children latest slack sinks
    if {[lindex $latest 0] < -1e8} {
      continue
    }
    set count [pad_count $limits $latest $above $delays $branch_guards]
    set allowed [expr {int(floor(($slack - $margin_ps - [lindex $above 0]) / [lindex $delays 0]))}]
    if {$allowed < $count} {
      set count [expr {max(0, $allowed)}]
      incr slack_bound
    }
    if {$count > 0 && [dict exists $kept [[$pin getNet] getName]]} {
      set count 0
    }
    if {$count > 0} {
      pad_chain $pin $count
      incr chains
      set above [lmap a $above d $delays {expr {$a + $count * $d}}]
    }
    # A branch held by one sink's setup slack leaves its other sinks early:
    # each sink that it drives directly gets a chain of its own, as far as
    # its own gap and slack allow, unless the branch leads to the latest sink.
    # An sram gets none: a pad's delay figures hold for a flop's clock pin, and
    # run 33's last round, with a pad in front of each feedback capture sram,
    # estimated -209 ps of hold at their inputs.
    set node_output [[$pin getInst] findITerm [expr {[string match ICG* [[[$pin getInst] getMaster] getName]] ? "GCLK" : "Y"}]]
    if {![dict exists $kept [[$node_output getNet] getName]]} {
      foreach sink $sinks {
        if {[[[$sink getInst] getMaster] isBlock]} {
          continue
        }
        set sink_name [[$sink getInst] getName]
        set sink_arrival [dict get $arrival $sink_name]
        if {[lindex $sink_arrival 0] + [lindex $above 0] >= [lindex $limits 0] - $sink_window_ps} {
          continue
        }
        set sink_count [pad_count $limits $sink_arrival $above $delays $guards]
        set sink_allowed [expr {int(floor(([dict get $launch $sink_name] - $margin_ps - [lindex $above 0]) / [lindex $delays 0]))}]
        set sink_count [expr {max(0, min($sink_count, $sink_allowed))}]
        if {$sink_count > 0} {
          pad_chain $sink $sink_count
          incr sink_chains
        }
      }
    }
    foreach child $children {
      lappend stack [list $child $above]
    }
  }
  set pad_nets [dict get $::clock_pad_state nets]
  puts [format "clock pads: latest sinks at %.1f and %.1f ps, padded to %.1f and %.1f ps, %d branch chains, %d sink chains, %d buffers, %d branches held by setup slack" \
    {*}$latest_sinks {*}$limits $chains $sink_chains [llength $pad_nets] $slack_bound]
  return [list $pad_nets [dict get $::clock_pad_state moves]]
}

# pads that fit between a branch's latest sink and the tree's latest sink at
# both corners, less the guard
proc pad_count {limits latest above delays guards} {
  set count 1000
  foreach index {0 1} {
    set gap [expr {[lindex $limits $index] - [lindex $latest $index] - [lindex $above $index] - [lindex $guards $index]}]
    set count [expr {min($count, int(floor($gap / [lindex $delays $index])))}]
  }
  return $count
}

# a chain of count pads in front of an input pin, placed at the pin's
# instance; the pin's place on its net passes to the chain's first pad
proc pad_chain {pin count} {
  set block [dict get $::clock_pad_state block]
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set load $pin
  set padded [dict get $::clock_pad_state padded]
  for {set i 0} {$i < $count} {incr i} {
    while {[$block findInst clock_pad_$padded] ne "NULL"} {
      incr padded
    }
    set pad [drive_loads [dict get $::clock_pad_state buffer] clock_pad_$padded $x $y [$load getNet] [list $load]]
    dict lappend ::clock_pad_state nets [[$pad findITerm Y] getNet]
    set load [$pad findITerm A]
    incr padded
  }
  dict set ::clock_pad_state padded $padded
  dict lappend ::clock_pad_state moves [list [$inst getName] [[$pin getMTerm] getName] [[$load getInst] getName] A]
}

# the extracted parasitics with the pins that pads took over renamed
proc repin_spef {input output moves} {
  global flow_dir
  set map [open $output.map w]
  foreach move $moves {
    puts $map [join $move " "]
  }
  close $map
  puts [exec python3 $flow_dir/spef_repin.py --input $input --output $output --map $output.map]
}

# gates whose trees pass the ceiling drive their first buffer's loads
# A gate whose leaf tree reaches past the ceiling at the slow corner loses the
# buffer right below it, when that buffer is its only load: the gate then
# drives that buffer's net, one stage earlier. Run 24's tree builder gave the
# spectral unit's main gate five levels (its 1,062 registers at 299 to 338 ps)
# where run 20c's had four (913 at 300 to 322 ps). The buffer's net keeps its
# wires and, in the extracted parasitics, takes the gate's pin in place of the
# buffer's (repin_spef). Returns the moved pins and the nets to route again.
proc bypass_late_gate_buffers {clock ceiling_ps} {
  set block [ord::get_db_block]
  set latest [dict create]
  dict for {pin times} [dict get [::clock_arrival::latencies {}] $clock] {
    set arrival [expr {[dict get $times slow] * 1e12}]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    # every clock net above the sink, up to the root
    while {$net ne "NULL"} {
      set name [$net getName]
      if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
        dict set latest $name $arrival
      }
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL"} {
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  set moves {}
  set rerouted {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || ![dict exists $latest [$gated getName]]
        || [dict get $latest [$gated getName]] <= $ceiling_ps} {
      continue
    }
    set loads [net_loads $gated]
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set below [[$buffer findITerm Y] getNet]
    puts [format "clock bypass: %s drives %s, whose tree reaches %.1f ps" [$inst getName] [$below getName] \
      [dict get $latest [$gated getName]]]
    lappend moves [list [$buffer getName] Y [$inst getName] GCLK]
    [$inst findITerm GCLK] disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    [$inst findITerm GCLK] connect $below
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $gated
    lappend rerouted $below
  }
  puts "clock bypass: [llength $moves] gates drive their first buffer's loads"
  return [list $moves $rerouted]
}
