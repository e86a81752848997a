set project_dir [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(FLOW_INPUT)] ? $::env(FLOW_INPUT) : "$project_dir/build/flow/final/final.odb"}]
set limit [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 28.0}]
read_db $database

# standard cells by threshold flavour; taps, fill and decap are physical only
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    error "cell [$inst getName] has master $name, whose flavour is not known"
  }
  dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
  error "$database holds no standard cells"
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells %d lvt %d rvt %d slvt %d" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
puts [format "slvt_pct %.2f limit %.2f" $share $limit]
if {$share > $limit} {
  error [format "SLVT share %.2f%% is over %.2f%%" $share $limit]
}
puts "slvt share passed"
