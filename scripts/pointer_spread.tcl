source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]
set delay_limit [expr {[info exists ::env(POINTER_DELAY_PS)] ? $::env(POINTER_DELAY_PS) : 900.0}]
set spread_limit [expr {[info exists ::env(POINTER_SPREAD_PS)] ? $::env(POINTER_SPREAD_PS) : 200.0}]

# Gray pointer buses, four lanes each way
set buses {}
foreach lane {0 1 2 3} {
  lappend buses "write_pointer$lane" lane_rclk$lane "u_release.lane_read?$lane?.u_write_pointer_sync.meta*/D"
  lappend buses "read_pointer$lane" core_clk "lane_slice?$lane?.u_ingress.u_read_pointer_sync.meta*/D"
}

# Each bit's delay is the data arrival of its bounded path, which the
# constraints count from the launching register's clock pin. The spread
# compares the bits' arrivals from the clock source, launch tree included.
set failures 0
puts [format "%-15s %-5s %4s %15s %15s" bus corner bits worst_delay_ps spread_ps]
foreach {bus launch pattern} $buses {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] < 2} {
    error "bus $bus: [llength $pins] first stages match $pattern"
  }
  foreach scene {slow fast} {
    set delays {}
    set arrivals {}
    foreach pin $pins {
      tee -quiet -variable text [list report_checks -from [get_clocks $launch] -to $pin -path_delay max -scenes $scene -digits 2]
      if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time$} $text -> delay]} {
        error "bus $bus: no path from $launch reaches [get_full_name $pin] at the $scene corner:\n$text"
      }
      set paths [find_timing_paths -from [get_clocks $launch] -to $pin -path_delay max -scenes $scene]
      lappend delays $delay
      lappend arrivals [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
    }
    set worst [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set verdict ok
    if {$worst > $delay_limit || $spread > $spread_limit} {
      set verdict FAIL
      incr failures
    }
    puts [format "%-15s %-5s %4d %15.1f %15.1f %s" $bus $scene [llength $pins] $worst $spread $verdict]
  }
}
puts "limits: delay $delay_limit ps, spread $spread_limit ps"
if {$failures} {
  error "$failures pointer bus figures over their limits"
}
puts "pointer spread passed"
