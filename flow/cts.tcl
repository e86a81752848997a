source [file dirname [info script]]/corners.tcl
source $flow_dir/timing.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/clock_tree.tcl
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

# tap grid of the core trunk
set core_net [$block findNet core_clk]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_dx [$core dx]
set core_dy [$core dy]
set column_x {}
for {set column 0} {$column < $trunk_columns} {incr column} {
  lappend column_x [expr {$core_x0 + $core_dx * (2 * $column + 1) / (2 * $trunk_columns)}]
}
set row_y {}
for {set row 0} {$row < $trunk_rows} {incr row} {
  lappend row_y [expr {$core_y0 + $core_dy * (2 * $row + 1) / (2 * $trunk_rows)}]
}
set middle_y [expr {$core_y0 + $core_dy / 2}]

proc nearest_tap {x y} {
  global column_x row_y
  set column [lindex [lsort -real -index 1 [lmap cx $column_x {list [lsearch $column_x $cx] [expr {abs($cx - $x)}]}]] 0 0]
  set row [lindex [lsort -real -index 1 [lmap ry $row_y {list [lsearch $row_y $ry] [expr {abs($ry - $y)}]}]] 0 0]
  return "$column $row"
}

# clock gates split by tap and placed at the centre of their registers
# Synthesis gives each enable one gate, placed with its enable logic, up to
# 100 um from registers that spread over half the die (the spectral unit's
# gate clocks 2,013 registers). A gate's registers are split by their nearest
# tap, each share of at least clone_min_registers gets a copy of the gate, and
# every gate goes to its registers' centre, so that each hangs on its tap
# beside the tap's own leaf tree.
set gates {}
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $gate_sizes 2]]
  set gated [[$inst findITerm GCLK] getNet]
  set regions [dict create]
  foreach iterm [net_loads $gated] {
    dict lappend regions [nearest_tap {*}[pin_centre $iterm]] $iterm
  }
  # A region's share over gate_share_max registers is cut into upright strips
  # of at most that many, each with a copy of its own, so that no copy needs a
  # leaf tree deeper than the others (run 17b: shares of 900 registers arrived
  # 60 ps after the rest).
  set shares [dict create]
  dict for {key loads} $regions {
    set ordered [lmap item [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [pin_centre $iterm] 0]}]] {lindex $item 0}]
    set pieces [expr {([llength $ordered] + $gate_share_max - 1) / $gate_share_max}]
    set size [expr {([llength $ordered] + $pieces - 1) / $pieces}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      dict set shares "$key $piece" [lrange $ordered [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
    }
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap key [dict keys $shares] {list $key [llength [dict get $shares $key]]}]]
  if {[[[$inst findITerm CLK] getNet] getName] ne "core_clk"} {
    set ranked [list [list [lindex $ranked 0 0] [llength [net_loads $gated]]]]
    dict set shares [lindex $ranked 0 0] [net_loads $gated]
  }

  # A share too small for a copy joins the nearest share that gets one, not
  # the largest: nine spectral registers at the east edge joined a share
  # 150 um away in run 24, and its leaf tree took one level more. A small
  # share that no such share lies within a column's pitch of gets a copy of
  # its own (four basis registers 110 um from their nearest share arrived
  # 36 ps after it in run 25's first clock stage).
  set whole [list [lindex $ranked 0 0]]
  foreach item [lrange $ranked 1 end] {
    if {[lindex $item 1] >= $clone_min_registers} {
      lappend whole [lindex $item 0]
    }
  }
  set reach [expr {$core_dx / $trunk_columns}]
  foreach item $ranked {
    set key [lindex $item 0]
    if {$key in $whole} {
      continue
    }
    lassign [centroid [dict get $shares $key]] x y
    lassign [lindex [lsort -real -index 1 [lmap other $whole {
      lassign [centroid [dict get $shares $other]] ox oy
      list $other [expr {abs($ox - $x) + abs($oy - $y)}]
    }]] 0] nearest distance
    if {$distance > $reach} {
      puts [format "clock gates: %s keeps %d registers %.0f um from its nearest share on a copy of its own" \
        [$inst getName] [llength [dict get $shares $key]] [expr {$distance / 1000.0}]]
      lappend whole $key
      continue
    }
    dict set shares $nearest [concat [dict get $shares $nearest] [dict get $shares $key]]
  }
  set kept [dict get $shares [lindex $whole 0]]
  foreach key [lrange $whole 1 end] {
    set loads [dict get $shares $key]
    set name [$inst getName]_[string map {" " _} $key]
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centroid $loads] x y
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
    lappend gates $clone
    incr clones
  }
  lassign [centroid $kept] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend gates $inst
}
puts "clock gates: [llength $gates], $clones of them copies"
detailed_placement

# core trunk
# An H-tree from the north pin: root, centre, two sides, four columns, and a
# north and a south tap in each column. Each register goes to its nearest tap
# point and each tap buffer to its registers' centre. The gates hang on the
# column nets while the leaf trees are built, and are moved afterwards to the
# point of the trunk whose delay matches theirs (see below).

set tap_registers [dict create]
set tap_gates [dict create]
foreach iterm [net_loads $core_net] {
  lassign [pin_centre $iterm] x y
  set column [lindex [lsort -real -index 1 [lmap cx $column_x {list [lsearch $column_x $cx] [expr {abs($cx - $x)}]}]] 0 0]
  set row [lindex [lsort -real -index 1 [lmap ry $row_y {list [lsearch $row_y $ry] [expr {abs($ry - $y)}]}]] 0 0]
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    dict lappend tap_registers "$column $row" $iterm
  } else {
    set registers [llength [net_loads [[$inst findITerm GCLK] getNet]]]
    set depth [expr {$registers <= [lindex $gate_tree_classes 0] ? 0 : ($registers <= [lindex $gate_tree_classes 1] ? 1 : 2)}]
    dict lappend tap_gates "$column $row $depth" $iterm
  }
}

# The gates of each tap region get a tap of their own at their centre, beside
# the registers' tap: the reference buffer alone has 72 gates.
set taps {}
set column_loads [dict create]
dict for {key loads} $tap_registers {
  lassign $key column row
  lassign [centroid $loads] x y
  set tap [drive_loads $tap_buffer clock_tap_${column}_$row $x $y $core_net $loads]
  lappend taps $tap
  dict lappend column_loads $column [$tap findITerm A]
}
# Gates of one region are grouped by the depth of the leaf trees that their
# register counts will need (run 17b: gates of 20 and of 900 registers on one
# tap spread 80 ps), and taken in runs of gate_tap_fanout, ordered west to
# east, so that no tap of gates carries a long net to many clock pins.
dict for {key loads} $tap_gates {
  lassign $key column row depth
  set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [pin_centre $iterm] 0]}]]
  for {set first 0} {$first < [llength $ordered]} {incr first $gate_tap_fanout} {
    set run [lmap item [lrange $ordered $first [expr {$first + $gate_tap_fanout - 1}]] {lindex $item 0}]
    lassign [centroid $run] x y
    set tap [drive_loads $tap_buffer clock_gates_${column}_${row}_${depth}_[expr {$first / $gate_tap_fanout}] $x $y $core_net $run]
    lappend taps $tap
    dict lappend column_loads $column [$tap findITerm A]
  }
}
set columns {}
set side_loads [dict create]
for {set column 0} {$column < $trunk_columns} {incr column} {
  set loads [expr {[dict exists $column_loads $column] ? [dict get $column_loads $column] : {}}]
  if {![llength $loads]} {
    continue
  }
  set buffer [drive_loads $trunk_buffer clock_column_$column [lindex $column_x $column] $middle_y $core_net $loads]
  lappend columns $buffer
  dict lappend side_loads [expr {$column < $trunk_columns / 2 ? "west" : "east"}] [$buffer findITerm A]
}
set centre_loads {}
dict for {side loads} $side_loads {
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [pin_centre $iterm] 0}]] / [llength $loads]}]
  set buffer [drive_loads $trunk_buffer clock_side_$side $x $middle_y $core_net $loads]
  lappend centre_loads [$buffer findITerm A]
}
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set centre [drive_loads $trunk_buffer clock_centre $pin_x $middle_y $core_net $centre_loads]
set root [drive_loads $trunk_buffer clock_root $pin_x [expr {[$core yMax] - 2000}] $core_net [list [$centre findITerm A]]]
detailed_placement

# trunk wires at twice the spacing on the upper layers, and twice the width
# on M6 and M7 only: wide M5 wires broke M5's rule of rectangles only at 21
# bends and vias of the trunk, which the router could not clear (run 17b)
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M5:M7 *2}
set trunk_nets [list core_clk]
foreach buffer [concat [list $root $centre] [$block findInst clock_side_west] [$block findInst clock_side_east] $columns] {
  if {$buffer ne "NULL"} {
    lappend trunk_nets [[[$buffer findITerm Y] getNet] getName]
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# leaf trees
# Below each tap and each gate the tree builder makes a leaf tree of its own;
# the lane and ring clocks get their whole trees from it.
repair_clock_inverters
set_wire_rc -clock -layer M5
set leaf_nets {}
foreach tap $taps {
  if {[string match clock_tap_* [$tap getName]]} {
    lappend leaf_nets [[[$tap findITerm Y] getNet] getName]
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {[llength [net_loads $gated]] > $gate_direct_limit} {
    lappend leaf_nets [$gated getName]
  }
}
foreach port {lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3 ring_clk} {
  lappend leaf_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -root_buf [lindex $leaf_buffers end] -buf_list $leaf_buffers \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets

# ladders of the gates' taps
# A tap of gates that stays more than a level's delay off the target below
# moves from its column's net to its side's net, and then to a feed buffer of
# its column on the centre's net, one level ahead of the side. The feed
# buffers stand at the centre of the gate taps that they drive, and the
# centre net carries one pin for each. One feed for each side drove eleven
# taps over 71 x 122 um in run 25's first clock stage and came out 13 ps
# after its side buffer.
set ladders [dict create]
for {set column 0} {$column < $trunk_columns} {incr column} {
  if {[$block findInst clock_column_$column] eq "NULL"} {
    continue
  }
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] clock_feed_$column]
  [$feed findITerm A] connect [[$centre findITerm Y] getNet]
  set feed_net [odb::dbNet_create $block clock_feed_${column}_net]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  $feed setLocation {*}[[$block findInst clock_column_$column] getLocation]
  $feed setPlacementStatus PLACED
}
foreach tap $taps {
  if {[string match clock_gates_* [$tap getName]]} {
    set column [lindex [split [$tap getName] _] 2]
    set side [expr {$column < $trunk_columns / 2 ? "west" : "east"}]
    dict set ladders [$tap getName] [list [list [[[$block findInst clock_column_$column] findITerm Y] getNet] \
      [[[$block findInst clock_side_$side] findITerm Y] getNet] [$block findNet clock_feed_${column}_net]] 0]
  }
}

# port budgets now count from the built tree
# The constraints are read after the wires are estimated, since each port
# budget's reference register is chosen when the SDC is read.
estimate_parasitics -placement
source $flow_dir/built_timing.tcl
source $flow_dir/clock_balance.tcl
estimate_parasitics -placement

# srams as sinks of the tree
# Each sram joins the leaf net of the register nearest its clock pin, and then
# gets a copy of that leaf's buffer beside its pin, at the registers' depth.
foreach tap $sram_taps {
  lassign $tap pin register
  $pin connect [[$register findITerm CLK] getNet]
}
sram_clock_leaves 0.0

# taps and gates tuned to one arrival
# The target is the median arrival of the registers' taps, whose leaf trees
# set the floor of the tree. A tap more than the tolerance off it gets its
# buffer one size up or down, and a tap of gates more than a level's delay
# off it moves along its ladder instead. Each gate is held to its own tap's
# mean the same way, by its size.
set core_gates [lmap gate $gates {expr {[string match clock_gates_* [[[$gate findITerm CLK] getNet] getName]] ? $gate : [continue]}}]
for {set round 1} {$round <= $tree_tuning_rounds} {incr round} {
  estimate_parasitics -placement
  set tap_means [group_means core_clk $taps]
  set gate_means [group_means core_clk $core_gates]
  set register_taps [lmap tap $taps {expr {[string match clock_tap_* [$tap getName]] ? [$tap getName] : [continue]}}]
  set sorted [lsort -real [lmap name $register_taps {lindex [dict get $tap_means $name] 0}]]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  set changed 0
  set early 0.0
  set late 0.0
  foreach group [concat $taps $core_gates] {
    set name [$group getName]
    set is_gate [string match ICG* [[$group getMaster] getName]]
    if {$is_gate} {
      set tap_name [[[[$group findITerm CLK] getNet] getFirstDriverInst] getName]
      if {![dict exists $gate_means $name] || ![dict exists $tap_means $tap_name]} {
        continue
      }
      set offset [expr {[lindex [dict get $gate_means $name] 0] - [lindex [dict get $tap_means $tap_name] 0]}]
    } else {
      if {![dict exists $tap_means $name]} {
        continue
      }
      set offset [expr {[lindex [dict get $tap_means $name] 0] - $target}]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
    }
    if {abs($offset) <= $tree_tolerance_ps} {
      continue
    }
    set step [expr {$offset < 0 ? -1 : 1}]
    if {[dict exists $ladders $name] && abs($offset) > $tree_level_ps} {
      lassign [dict get $ladders $name] ladder level
      set next [expr {$level + $step}]
      if {$next >= 0 && $next < [llength $ladder]} {
        set pin [$group findITerm A]
        $pin disconnect
        $pin connect [lindex $ladder $next]
        dict set ladders $name [list $ladder $next]
        incr changed
        continue
      }
    }
    set sizes [expr {$is_gate ? $gate_sizes : $tap_sizes}]
    set master [[$group getMaster] getName]
    set chosen [next_size $master $sizes $step]
    if {$chosen ne $master} {
      $group swapMaster [[ord::get_db] findMaster $chosen]
      incr changed
    }
  }
  foreach feed_net [lmap net [$block getNets] {expr {[string match clock_feed_*_net [$net getName]] ? $net : [continue]}}] {
    set loads [net_loads $feed_net]
    if {[llength $loads]} {
      lassign [centroid $loads] x y
      [$feed_net getFirstDriverInst] setLocation [expr {int($x)}] [expr {int($y)}]
    }
  }
  puts [format "tree tuning %d: target %.1f ps, taps %.1f to %+.1f ps off it, %d changes" $round $target $early $late $changed]
  if {!$changed} {
    break
  }
}
foreach feed_net [lmap net [$block getNets] {expr {[string match clock_feed_*_net [$net getName]] ? $net : [continue]}}] {
  if {![llength [net_loads $feed_net]]} {
    odb::dbInst_destroy [$feed_net getFirstDriverInst]
    odb::dbNet_destroy $feed_net
  }
}
detailed_placement
estimate_parasitics -placement
balance_port_registers core_clk 25.0 25.0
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
