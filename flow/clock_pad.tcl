# pad buffers of the core clock tree
# BUFx2 is the tree's weakest buffer of its own threshold voltage. Driving one
# clock pin beside it, it adds about 19 ps at the slow corner and 13 ps at
# the fast one (run 20c's routed database, scripts/clock_report.tcl's
# parasitics).
set clock_pad_buffer BUFx2_ASAP7_75t_SL
set clock_pad_delay_ps {18.0 12.0}
# a pad may not take a register's paths below this much setup slack
set clock_pad_setup_margin_ps 20.0

# branches of a clock tree padded to its latest sink
# Every buffer, inverter or gate of the tree whose latest sink arrives at
# least a pad's delay before the tree's latest sink, at both corners, gets a
# chain of pad buffers in front of its input: as many as its gap holds at
# both corners, so that no branch passes the latest sink and the insertion
# stays where it was. The tree is walked from the root, and a branch's gap
# counts the pads already put above it, so that delay goes as high in the
# tree as it serves every sink below. Arrivals are the mean of the early and
# late arrival, srams included, on the parasitics that the caller has read.
# A pad delays the paths that start at the sinks below it, so the delay above
# a sink stays within the setup slack of its outputs less margin_ps, at the
# slow corner (the paths that end there gain it).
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
proc pad_early_branches {clock buffer delays margin_ps} {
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
          dict set nodes $name [list $iterm {} {-1e9 -1e9} 1e9]
          lappend order [list $name $parent]
          lappend next [list [$output getNet] $name]
        } elseif {[dict exists $arrival $name] && $parent ne {}} {
          lassign [dict get $nodes $parent] pin children latest slack
          dict set nodes $parent [list $pin $children \
            [lmap a $latest b [dict get $arrival $name] {expr {max($a, $b)}}] \
            [expr {min($slack, [dict get $launch $name])}]]
        }
      }
    }
    set frontier $next
  }
  foreach item [lreverse $order] {
    lassign $item name parent
    if {$parent ne {}} {
      lassign [dict get $nodes $parent] pin children latest slack
      lassign [dict get $nodes $name] - - child_latest child_slack
      dict set nodes $parent [list $pin [concat $children [list $name]] \
        [lmap a $latest b $child_latest {expr {max($a, $b)}}] [expr {min($slack, $child_slack)}]]
    }
  }
  set roots [lmap item $order {expr {[lindex $item 1] eq {} ? [lindex $item 0] : [continue]}}]
  set limits {}
  foreach index {0 1} {
    lappend limits [tcl::mathfunc::max {*}[lmap name $roots {lindex [dict get $nodes $name] 2 $index}]]
  }

  # nets that lead to the latest sink at either corner
  set kept [dict create]
  foreach index {0 1} {
    set level $roots
    while {[llength $level]} {
      set latest_child {}
      foreach name $level {
        if {[lindex [dict get $nodes $name] 2 $index] >= [lindex $limits $index] - 0.05} {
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
  set pad_nets {}
  set moves {}
  set padded 0
  set chains 0
  set slack_bound 0
  set stack [lmap name $roots {list $name {0.0 0.0}}]
  while {[llength $stack]} {
    lassign [lindex $stack end] name above
    set stack [lrange $stack 0 end-1]
    lassign [dict get $nodes $name] pin children latest slack
    if {[lindex $latest 0] < -1e8} {
      continue
    }
    set count 1000
    foreach index {0 1} {
      set gap [expr {[lindex $limits $index] - [lindex $latest $index] - [lindex $above $index]}]
      set count [expr {min($count, int(floor($gap / [lindex $delays $index])))}]
    }
    set allowed [expr {int(floor(($slack - $margin_ps - [lindex $above 0]) / [lindex $delays 0]))}]
    if {$allowed < $count} {
      set count [expr {max(0, $allowed)}]
      incr slack_bound
    }
    if {$count > 0 && [dict exists $kept [[$pin getNet] getName]]} {
      set count 0
    }
    if {$count > 0} {
      set inst [$pin getInst]
      lassign [$inst getLocation] x y
      set load $pin
      for {set i 0} {$i < $count} {incr i} {
        while {[$block findInst clock_pad_$padded] ne "NULL"} {
          incr padded
        }
        set pad [drive_loads $buffer clock_pad_$padded $x $y [$load getNet] [list $load]]
        lappend pad_nets [[$pad findITerm Y] getNet]
        set load [$pad findITerm A]
        incr padded
      }
      lappend moves [list [$inst getName] [[$pin getMTerm] getName] [[$load getInst] getName] A]
      incr chains
      set above [lmap a $above d $delays {expr {$a + $count * $d}}]
    }
    foreach child $children {
      lappend stack [list $child $above]
    }
  }
  puts [format "clock pads: latest sinks at %.1f and %.1f ps, %d chains, %d buffers, %d branches held by setup slack" \
    {*}$limits $chains [llength $pad_nets] $slack_bound]
  return [list $pad_nets $moves]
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
