# every sink of the core clock on a routed database: its arrival at each
# corner (the mean of the early and late arrival, as the port budgets count
# it), the setup slack of the paths that start there, and the tree above it
# Writes one line a sink to CLOCK_SINKS (default build/flow/reports/
# clock_sinks.txt): instance, slow ps, fast ps, slack ps (or none), then the
# clock path from the root as instance:master. scripts/clock_sinks.py sums it.
source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]
set output [expr {[info exists ::env(CLOCK_SINKS)] ? $::env(CLOCK_SINKS) : "$project_dir/build/flow/reports/clock_sinks.txt"}]

set all [::clock_arrival::latencies {}]
if {![dict exists $all core_clk]} {
  error "core_clk reaches no sink"
}
set handle [open $output w]
set count 0
dict for {pin times} [dict get $all core_clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set worst {}
  foreach out [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
    set slack [get_property $out slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {$worst eq {} ? $slack : min($worst, $slack)}]
    }
  }
  set path {}
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getName] ne "core_clk"} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      error "no driver on [$net getName] above [$inst getName]"
    }
    lappend path "[$driver getName]:[[$driver getMaster] getName]"
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  puts $handle [format "%s %.1f %.1f %s %s" [$inst getName] [expr {[dict get $times slow] * 1e12}] \
    [expr {[dict get $times fast] * 1e12}] [expr {$worst eq {} ? "none" : [format %.1f $worst]}] [join [lreverse $path] " "]]
  incr count
}
close $handle
puts "clock sinks: $count written to $output"
