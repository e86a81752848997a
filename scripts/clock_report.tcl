source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 80.0}]

# rising arrival at every sink of every clock, srams included, in ps
# {clock {scene {side {pin ps}}}}, side max for the late and min for the early arrival
set arrivals [dict create]
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[::clock_arrival::active_edge $vertex] eq ""} {
    continue
  }
  foreach side {max min} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock scene edge
      if {$edge eq "rise"} {
        dict set arrivals $clock $scene $side [sta::get_full_name $pin] [expr {$time * 1e12}]
      }
    }
  }
}

proc extreme {values function} {
  return [tcl::mathfunc::$function {*}[dict values $values]]
}

# Skew is judged within one view: the late arrivals at the slow corner and
# the early arrivals at the fast corner. The cross-view figure of
# report_clock_latency (latest late less earliest early) is printed beside it
# and not judged, since it counts the derates on the common trunk as skew.
set failures 0
puts [format "%-11s %-5s %-5s %14s %11s %11s %8s %13s" clock corner view insertion_ps latest_ps earliest_ps skew_ps cross_view_ps]
foreach clock {core_clk lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3} {
  foreach {scene side view} {slow max late fast min early} {
    tee -quiet -variable text [list report_clock_latency -clocks $clock -scenes $scene -digits 2]
    if {![regexp {rise -> rise\n(.*?)\n\n} "$text\n\n" -> section]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $section -> cross_earliest insertion]
        || ![regexp -line {^\s*(-?[0-9.]+) skew$} $section -> cross_skew]} {
      error "no rising latency and skew of $clock at the $scene corner in:\n$text"
    }
    if {![dict exists $arrivals $clock $scene max] || ![dict exists $arrivals $clock $scene min]} {
      error "no sink arrivals of $clock at the $scene corner"
    }

    # both reports must see the same sinks
    set late [dict get $arrivals $clock $scene max]
    set early [dict get $arrivals $clock $scene min]
    if {abs([extreme $late max] - $insertion) > 0.05 || abs([extreme $early min] - $cross_earliest) > 0.05} {
      error [format "%s at the %s corner: sinks give %.2f and %.2f ps, report_clock_latency %.2f and %.2f" \
        $clock $scene [extreme $late max] [extreme $early min] $insertion $cross_earliest]
    }

    set values [dict get $arrivals $clock $scene $side]
    set latest [extreme $values max]
    set earliest [extreme $values min]
    set skew [expr {$latest - $earliest}]
    set verdict ok
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
      set verdict FAIL
      incr failures
    }
    puts [format "%-11s %-5s %-5s %14.1f %11.1f %11.1f %8.1f %13.1f %s" $clock $scene $view $insertion $latest $earliest $skew $cross_skew $verdict]
  }
}
puts "limits: insertion $insertion_limit ps (latest late arrival), skew $skew_limit ps (within one view)"
if {$failures} {
  error "$failures clock figures over their limits"
}
puts "clock report passed"
