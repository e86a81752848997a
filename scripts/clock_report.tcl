set project_dir [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(FLOW_INPUT)]} {
  set ::env(FLOW_INPUT) $project_dir/build/flow/final/final.odb
}
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 80.0}]
source $project_dir/flow/corners.tcl
source $project_dir/flow/stage_report.tcl

set ::clock_tree_built 1
read_sdc $project_dir/constraints/wear_evm_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
puts "parasitics [annotate_parasitics]"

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
