# setup of the core clock's paths if every sink arrived within the skew limit
# A what-if on a routed database: each core_clk sink whose early arrival lies
# more than the skew limit below the tree's latest late arrival is moved up
# to that bound (its late arrival by the same shift, scaled by the late and
# early derates), as a perfect set of pads would move it, and setup is timed
# at the slow corner. The shifted clock is timed as an ideal clock with the
# arrivals put on each register's and gate's clock pin, which loses the
# reconvergence credit of the propagated tree; each endpoint's slack is
# therefore also given corrected by the difference between its propagated
# slack and its ideal slack at the actual arrivals.
# Writes CLOCK_WHATIF (default build/flow/reports/clock_whatif.txt): one line
# an endpoint that fails after correction, and a summary by startpoint.
source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]
set output [expr {[info exists ::env(CLOCK_WHATIF)] ? $::env(CLOCK_WHATIF) : "$project_dir/build/flow/reports/clock_whatif.txt"}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 80.0}]

# early and late arrival at the slow corner of a clock pin, in ps
proc slow_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set time {}
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      if {[lrange $key 0 2] eq {core_clk slow rise}} {
        set time [expr {$seconds * 1e12}]
      }
    }
    if {$time eq {}} {
      return {}
    }
    lappend times $time
  }
  return $times
}

sta::worst_slack_cmd max
set sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set times [slow_arrivals $pin]
  if {[llength $times] == 2} {
    dict set sinks $pin $times
  }
}
set gates [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match ICG* [[[$pin instance] cell] name]]} {
    set times [slow_arrivals $pin]
    if {[llength $times] == 2} {
      dict set gates $pin $times
    }
  }
}
if {[dict size $sinks] == 0 || [dict size $gates] == 0} {
  error "core_clk: [dict size $sinks] sinks and [dict size $gates] gates with arrivals at the slow corner"
}
set latest [tcl::mathfunc::max {*}[lmap {pin times} $sinks {lindex $times 1}]]
set bound [expr {$latest - $skew_limit}]
puts [format "core_clk: %d sinks, %d gates, latest late arrival %.1f ps, early bound %.1f ps" \
  [dict size $sinks] [dict size $gates] $latest $bound]

# setup slack of every register input (ps), propagated; unconstrained inputs
# are left out
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [sta::all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e5} {
      set name [get_full_name $pin]
      dict set slacks $name $slack
      set ::endpoint_pin($name) $pin
    }
  }
  return $slacks
}
set propagated [endpoint_slacks]

# the clock made ideal with each sink's and gate's arrival on its pin
unset_propagated_clock [get_clocks core_clk]
proc put_arrivals {sinks gates bound} {
  set moved 0
  foreach table [list $sinks $gates] {
    dict for {pin times} $table {
      lassign $times early late
      if {$bound ne {} && $early < $bound} {
        set late [expr {$late + ($bound - $early) * 1.05 / 0.95}]
        set early $bound
        incr moved
      }
      set_clock_latency -min $early $pin
      set_clock_latency -max $late $pin
    }
  }
  return $moved
}
put_arrivals $sinks $gates {}
set ideal [endpoint_slacks]
set moved [put_arrivals $sinks [dict create] $bound]
set shifted [endpoint_slacks]

set failing {}
dict for {endpoint slack} $shifted {
  if {![dict exists $propagated $endpoint] || ![dict exists $ideal $endpoint]} {
    continue
  }
  set corrected [expr {$slack + [dict get $propagated $endpoint] - [dict get $ideal $endpoint]}]
  if {$corrected < 0} {
    set path [lindex [find_timing_paths -to $::endpoint_pin($endpoint) -scenes slow -path_delay max] 0]
    lappend failing [list $corrected $slack [get_full_name [get_property $path startpoint]] $endpoint]
  }
}
set failing [lsort -real -index 0 $failing]
set handle [open $output w]
puts $handle [format "core_clk: %d of %d sinks moved up to %.1f ps early (latest late arrival %.1f ps, skew limit %.1f ps)" \
  $moved [dict size $sinks] $bound $latest $skew_limit]
puts $handle "endpoints that fail, slack corrected and ideal (ps), startpoint, endpoint:"
set starts [dict create]
foreach item $failing {
  lassign $item corrected slack start endpoint
  puts $handle [format "%8.1f %8.1f %s %s" $corrected $slack $start $endpoint]
  regsub {\[[0-9]+\](\$[^/]*)?/[A-Z]+$} $start {} group
  regsub {(\$[^/]*)?/[A-Z]+$} $group {} group
  dict incr starts $group
}
puts $handle "failing endpoints by startpoint register:"
dict for {group count} $starts {
  puts $handle [format "%6d %s" $count $group]
}
close $handle
puts [exec cat $output]
puts "clock what-if: [llength $failing] endpoints fail with every sink within the skew limit"
