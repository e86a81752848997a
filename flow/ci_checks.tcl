source [file dirname [info script]]/common.tcl
set block [ord::get_db_block]
set failures 0

# constraints of one mode, read between markers so that the warnings they
# raise can be told from the rest of the log
set ::clock_tree_built 0
puts "sdc begins $::env(FLOW_SDC)"
read_sdc $::env(FLOW_SDC)
puts "sdc ends"
source $platform_dir/setRC.tcl

# unconstrained endpoints
# Registers behind a clock gate whose SE is held at 1 get no clock in OpenSTA,
# so the shift mode is left to sign-off here. Endpoints that check_setup lists
# but that a set_max_delay bounds (the reset synchronizers) are constrained.
if {[string match *func* $::env(FLOW_SDC)]} {
  tee -quiet -variable listing {check_setup -verbose -unconstrained_endpoints}
  foreach line [split $listing \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning* $pin]} {
      continue
    }
    if {![llength [find_timing_paths -to [get_pins $pin] -group_path_count 1]]} {
      puts "unconstrained endpoint: $pin"
      incr failures
    }
  }
}

# macros: inside the core, on the grid, legal orientation, no overlap
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "macro not placed: $name"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro outside the core: $name"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "macro off the manufacturing grid: $name"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "macro turned off its supply straps: $name [$inst getOrient]"
    incr failures
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      puts "macros overlap: $name [$other getName]"
      incr failures
    }
  }
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply pin unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
      incr failures
    }
  }
}
# cells are not yet on their rows, so the grid is checked on its own
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "power grid $net: $message"
    incr failures
  }
}

if {$failures} {
  error "$failures flow check failures"
}
puts "flow checks passed"
