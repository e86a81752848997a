set project_dir [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(FLOW_INPUT)] ? $::env(FLOW_INPUT) : "$project_dir/build/flow/final/final.odb"}]
read_db $database
set block [ord::get_db_block]

# one line a check, its first problems below it
set failures 0
proc report {check problems} {
  global failures
  if {![llength $problems]} {
    puts "$check: passed"
    return
  }
  incr failures
  puts "$check: failed, [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}]"
  foreach problem [lrange $problems 0 4] {
    puts "  $problem"
  }
  if {[llength $problems] > 5} {
    puts "  and [expr {[llength $problems] - 5}] more"
  }
}

# patterns of the exception, and scan_en held at 1
set sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$project_dir/constraints/wear_evm_shift.sdc"}]
set text {}
set patterns {}
set problems {}
if {[catch {open $sdc} channel]} {
  lappend problems "cannot read $sdc"
} else {
  set text [read $channel]
  close $channel
  set lines [regexp -all -inline -line {^\s*set\s+shift_unused_d\M.*$} $text]
  if {[llength $lines] != 1} {
    lappend problems "[llength $lines] lines set shift_unused_d"
  } elseif {![regexp {^\s*set\s+shift_unused_d\s+\[get_pins\s+\{([^{}]+)\}\]\s*$} [lindex $lines 0] -> found]
      || [catch {llength $found}] || ![llength $found]} {
    lappend problems "cannot read the patterns of: [string trim [lindex $lines 0]]"
  } else {
    set patterns $found
  }
}
report "sdc $sdc, shift_unused_d with [llength $patterns] patterns" $problems

set problems {}
if {![regexp -line {^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]\s*$} $text]} {
  lappend problems "no set_case_analysis 1 \[get_ports scan_en\] in $sdc"
}
if {[regexp -line {^\s*(unset_case_analysis|set_case_analysis\s+0)\M.*\mscan_en\M.*$} $text line]} {
  lappend problems "scan_en released by: [string trim $line]"
}
report "scan_en held at 1 by case analysis" $problems

# pins the patterns match
# odb keeps the brackets of bus names escaped, and get_pins matches the plain
# names with * and ? as its only wildcards, so brackets in a pattern are
# escaped before string match.
set instances {}
foreach inst [$block getInsts] {
  lappend instances [regsub -all {\\(.)} [$inst getName] {\1}] $inst
}
set literal {\\ \\\\ [ \\[ ] \\]}
set matched [dict create]
set problems {}
foreach pattern $patterns {
  set divider [string last / $pattern]
  set instance_pattern [string map $literal [string range $pattern 0 [expr {$divider - 1}]]]
  set pin_pattern [string map $literal [string range $pattern [expr {$divider + 1}] end]]
  set count 0
  foreach {name inst} $instances {
    if {$divider < 0 || ![string match $instance_pattern $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match $pin_pattern $pin]} {
        dict set matched $name/$pin $iterm
        incr count
      }
    }
  }
  puts "pattern $pattern: $count pins"
  if {!$count} {
    lappend problems "$pattern matches no pin"
  }
}
if {![llength $patterns]} {
  lappend problems "no patterns to match"
}
report "patterns match [dict size $matched] pins" $problems

# the same pins through get_pins
set timer {}
set problems {}
foreach pattern $patterns {
  if {[catch {get_pins -quiet $pattern} pins]} {
    lappend problems "get_pins $pattern: $pins"
    continue
  }
  foreach pin $pins {
    lappend timer [get_full_name $pin]
  }
}
set timer [lsort -unique $timer]
set ours [lsort [dict keys $matched]]
foreach pin $timer {
  if {$pin ni $ours} {
    lappend problems "$pin found by get_pins only"
  }
}
foreach pin $ours {
  if {$pin ni $timer} {
    lappend problems "$pin not found by get_pins"
  }
}
if {![llength $patterns]} {
  lappend problems "no patterns to match"
}
report "get_pins finds the same [llength $timer] pins" $problems

# path from a net back to its source, buffers only
proc enable_source {net} {
  set buffers 0
  set visited {}
  while {1} {
    set name [$net getName]
    if {$name in $visited} {
      return [list $buffers "loop through net $name"]
    }
    lappend visited $name
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend drivers $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] in {OUTPUT INOUT}} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return [list $buffers "net $name has [llength $drivers] drivers"]
    }
    set driver [lindex $drivers 0]
    if {[string match *dbBTerm $driver]} {
      if {[$driver getName] eq "scan_en"} {
        return [list $buffers {}]
      }
      return [list $buffers "net $name comes from port [$driver getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return [list $buffers "net $name is driven by [$inst getName] ($master)"]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [set net [[lindex $inputs 0] getNet]] eq "NULL"} {
      return [list $buffers "buffer [$inst getName] has no single driven input"]
    }
    incr buffers
  }
}

# each pin a D pin of a scan flop whose SE comes from scan_en
set name_problems {}
set master_problems {}
set enable_problems {}
set masters [dict create]
set sources [dict create]
set deepest 0
dict for {pin iterm} $matched {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] ne "D"} {
    lappend name_problems "$pin is not a D pin"
  }
  if {[string match SDFHx*_ASAP7_75t_* $master]} {
    dict incr masters $master
  } else {
    lappend master_problems "$pin is on $master"
  }
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    lappend enable_problems "$pin: no connected SE pin"
    continue
  }
  set net [$enable getNet]
  if {![dict exists $sources [$net getName]]} {
    dict set sources [$net getName] [enable_source $net]
  }
  lassign [dict get $sources [$net getName]] buffers problem
  if {$problem ne ""} {
    lappend enable_problems "$pin: $problem"
  }
  set deepest [expr {max($deepest, $buffers)}]
}
if {![dict size $matched]} {
  set name_problems [list "no pins to check"]
  set master_problems $name_problems
  set enable_problems $name_problems
}
report "pins named D" $name_problems
report "masters SDFHx*_ASAP7_75t_* ([dict size $masters] distinct)" $master_problems
report "SE nets traced to scan_en through buffers only (nets [dict size $sources], deepest $deepest)" $enable_problems

# liberty next_state as a tcl expression
# Precedence follows the timer's Liberty reader: ' and ! bind tightest, then
# plain adjacency as and, then ^, then * and &, then + and |.
namespace eval function {
  variable tokens {}
  variable position 0
}
proc function::peek {} {
  variable tokens
  variable position
  return [lindex $tokens $position]
}
proc function::take {} {
  variable position
  set token [peek]
  incr position
  return $token
}
proc function::sum {} {
  set text [product]
  while {[peek] in {+ |}} {
    take
    set text "($text || [product])"
  }
  return $text
}
proc function::product {} {
  set text [exclusive]
  while {[peek] in {* &}} {
    take
    set text "($text && [exclusive])"
  }
  return $text
}
proc function::exclusive {} {
  set text [adjacent]
  while {[peek] eq "^"} {
    take
    set text "($text ^ [adjacent])"
  }
  return $text
}
proc function::adjacent {} {
  set text [factor]
  while {[regexp {^([A-Za-z0-9_]+|!|\()$} [peek]]} {
    set text "($text && [factor])"
  }
  return $text
}
proc function::factor {} {
  set token [take]
  if {$token eq "!"} {
    set text "!([factor])"
  } elseif {$token eq "("} {
    set text [sum]
    if {[take] ne ")"} {
      error "unbalanced parentheses"
    }
  } elseif {$token in {0 1}} {
    set text $token
  } elseif {$token in {D SE SI}} {
    set text "\$$token"
  } else {
    error "unexpected '$token'"
  }
  while {[peek] eq "'"} {
    take
    set text "!($text)"
  }
  return $text
}
proc function::compile {text} {
  variable tokens [regexp -all -inline {[A-Za-z0-9_]+|\S} $text]
  variable position 0
  set result [sum]
  if {$position != [llength $tokens]} {
    error "unexpected '[peek]'"
  }
  return $result
}

# next state of each scan master with SE at 1, for both values of D
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set libraries [dict create]
set problems {}
foreach master [lsort [dict keys $masters]] {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    lappend problems "$master has no known flavour"
    continue
  }
  if {![dict exists $libraries $flavour]} {
    set files [glob -nocomplain $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_*.lib*]
    if {[llength $files] != 1} {
      lappend problems "$master: [llength $files] SEQ ${flavour}VT SS Liberty files"
      continue
    }
    set channel [open [lindex $files 0]]
    if {[string match *.gz [lindex $files 0]]} {
      zlib push gunzip $channel
    }
    dict set libraries $flavour [list [file tail [lindex $files 0]] [read $channel]]
    close $channel
  }
  lassign [dict get $libraries $flavour] library text
  if {![regexp -indices "\\mcell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text start]} {
    lappend problems "$master is not in $library"
    continue
  }
  set end [string length $text]
  if {[regexp -indices -start [lindex $start 1] {\mcell\s*\(} $text next]} {
    set end [lindex $next 0]
  }
  set cell [string range $text [lindex $start 0] $end-1]
  set states [regexp -all -inline {\mff\s*\([^)]*\)\s*\{[^\}]*\mnext_state\s*:\s*"([^"]*)"} $cell]
  if {[llength $states] != 2} {
    lappend problems "$master in $library has [expr {[llength $states] / 2}] ff next_state"
    continue
  }
  set next_state [lindex $states 1]
  if {[catch {function::compile $next_state} compiled]} {
    lappend problems "$master next_state \"$next_state\": $compiled"
    continue
  }
  set evaluate [list {D SE SI} [list expr $compiled]]
  set values {}
  foreach scan_in {0 1} {
    set stored [lmap data {0 1} {apply $evaluate $data 1 $scan_in}]
    lappend values "SI=$scan_in gives [join $stored /]"
    if {[lindex $stored 0] != [lindex $stored 1]} {
      lappend problems "$master next_state \"$next_state\" follows D at SE=1 SI=$scan_in"
    }
  }
  puts "$master in $library: next_state \"$next_state\", at SE=1 D=0/1 [join $values {, }]"
}
if {![dict size $masters]} {
  lappend problems "no scan masters to read"
}
report "next_state ignores D at SE=1" $problems

puts [format "shift exceptions: %d pins, %d masters, %s" [dict size $matched] [dict size $masters] \
  [expr {$failures ? "failed" : "passed"}]]
if {$failures} {
  exit 1
}
