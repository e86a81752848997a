source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]

# port registers beside their pins
# Each port's buffer goes one micron inside the core edge facing its pin, and
# the register behind it port_register_depth further in, so that the port
# registers of an edge share one stretch of the clock tree.
proc inward {x y depth} {
  global core
  set depth [ord::microns_to_dbu $depth]
  set distances [list [expr {$x - [$core xMin]}] [expr {[$core xMax] - $x}] [expr {$y - [$core yMin]}] [expr {[$core yMax] - $y}]]
  set nearest [lsearch $distances [tcl::mathfunc::min {*}$distances]]
  switch $nearest {
    0 { return [list [expr {[$core xMin] + $depth}] $y] }
    1 { return [list [expr {[$core xMax] - $depth}] $y] }
    2 { return [list $x [expr {[$core yMin] + $depth}]] }
    3 { return [list $x [expr {[$core yMax] - $depth}]] }
  }
}

proc move {inst location} {
  if {[$inst isFixed]} {
    return
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# registers whose data input or output is on the far side of a port buffer
proc register_behind {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    set register [$other getInst]
    if {$other ne $iterm && [[$register getMaster] isSequential]
        && [[$other getMTerm] getName] in {D QN Q}} {
      lappend found $register
    }
  }
  return $found
}

set pulled 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    move $buffer [inward {*}$pin 1.0]
    set far [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
    foreach register [register_behind [$buffer findITerm $far]] {
      move $register [inward {*}$pin [expr {1.0 + $port_register_depth}]]
      incr pulled
    }
  }
}
puts "port registers placed beside their pins: $pulled"

# electrical repair and legalization
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_OUTPUT)
