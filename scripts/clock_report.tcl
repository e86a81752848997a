source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 80.0}]

# insertion delay and skew over every sink of the tree, srams included
set failures 0
puts [format "%-11s %-5s %14s %12s %10s" clock corner insertion_ps earliest_ps skew_ps]
foreach clock {core_clk lane_rclk0 lane_rclk1 lane_rclk2 lane_rclk3} {
  foreach scene {slow fast} {
    tee -quiet -variable text [list report_clock_latency -clocks $clock -scenes $scene -digits 2]
    if {![regexp {rise -> rise\n(.*?)\n\n} "$text\n\n" -> section]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $section -> earliest insertion]
        || ![regexp -line {^\s*(-?[0-9.]+) skew$} $section -> skew]} {
      error "no rising latency and skew of $clock at the $scene corner in:\n$text"
    }
    set verdict ok
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
      set verdict FAIL
      incr failures
    }
    puts [format "%-11s %-5s %14.1f %12.1f %10.1f %s" $clock $scene $insertion $earliest $skew $verdict]
  }
}
puts "limits: insertion $insertion_limit ps, skew $skew_limit ps"
if {$failures} {
  error "$failures clock figures over their limits"
}
puts "clock report passed"
