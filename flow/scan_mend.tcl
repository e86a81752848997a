# Mends scan chains of a stitched database in which a chain, or its part in one
# clock domain, ends on a synchronizer's first stage. The chains' order comes
# from the report of flow/scan.tcl; the mended report is written beside the
# database. Sets ::scan_touched to the nets whose pins changed.

proc scan_chain_output {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    return [[$inst findITerm Q] getNet]
  }
  return [[$inst findITerm QN] getNet]
}

proc scan_chain_input {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    return [$inst findITerm D]
  }
  return [$inst findITerm SI]
}

# the pin on the output net of $from_inst that leads, through buffers only
# (hold repair puts them on shift paths), to input pin $pin
proc scan_chain_load {from_inst pin} {
  set target [scan_chain_output $from_inst]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is not connected"
    }
    if {[$net getName] eq [$target getName]} {
      return $pin
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      error "net [$net getName] does not lead back to [$from_inst getName] through buffers"
    }
    set pin [$driver findITerm A]
  }
  error "more than 64 buffers after [$from_inst getName]"
}

proc scan_end_pin {block chain_index} {
  set port [$block findBTerm "scan_out\[$chain_index\]"]
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "scan_out\[$chain_index\] has no port buffer"
}

proc scan_mend {block report output} {
  set ::scan_touched {}
  set lines [split [string trimright [exec cat $report] \n] \n]

  # chains: line numbers of their flop and latch lines
  set chains {}
  for {set number 0} {$number < [llength $lines]} {incr number} {
    set words [regexp -all -inline {\S+} [lindex $lines $number]]
    switch -- [lindex $words 0] {
      chain { lappend chains {} }
      flop - latch {
        if {![llength $chains]} {
          error "$report: [lindex $words 0] line before the first chain"
        }
        set chain [lindex $chains end]
        lappend chain $number
        lset chains end $chain
      }
    }
  }
  if {[llength $chains] == 0} {
    error "$report lists no chains"
  }

  set mended {}
  set chain_index 0
  foreach chain $chains {
    set count [llength $chain]
    set insts {}
    foreach number $chain {
      set name [lindex [regexp -all -inline {\S+} [lindex $lines $number]] 1]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "chain $chain_index: $name is not in the database"
      }
      lappend insts $inst
    }
    # the input pin that each element's output leads to
    set loads {}
    for {set index 0} {$index < $count} {incr index} {
      if {$index + 1 < $count} {
        set pin [scan_chain_input [lindex $insts [expr {$index + 1}]]]
      } else {
        set pin [scan_end_pin $block $chain_index]
      }
      lappend loads [scan_chain_load [lindex $insts $index] $pin]
    }

    for {set index 0} {$index < $count} {incr index} {
      set words [regexp -all -inline {\S+} [lindex $lines [lindex $chain $index]]]
      if {[lindex $words 0] ne "flop" || ![string match *meta* [lindex $words 1]]} {
        continue
      }
      set next [expr {$index + 1}]
      if {$next < $count && [lindex [regexp -all -inline {\S+} [lindex $lines [lindex $chain $next]]] 0] eq "flop"} {
        continue
      }
      set earlier [expr {$index - 1}]
      for {} {$earlier >= 0} {incr earlier -1} {
        set other [regexp -all -inline {\S+} [lindex $lines [lindex $chain $earlier]]]
        if {[lindex $other 0] ne "flop"} {
          set earlier -1
          break
        }
        if {![string match *meta* [lindex $other 1]]} {
          break
        }
      }
      if {$earlier < 0} {
        error "chain $chain_index: part ends on synchronizer [lindex $words 1] with no other flop before it"
      }

      # swap flop P (earlier) and M (index): their scan inputs change places,
      # and so do the loads that their outputs lead to
      set flop_p [lindex $insts $earlier]
      set flop_m [lindex $insts $index]
      set in_p [$flop_p findITerm SI]
      set in_m [$flop_m findITerm SI]
      set net_in_p [$in_p getNet]
      set net_in_m [$in_m getNet]
      set load_p [lindex $loads $earlier]
      set load_m [lindex $loads $index]
      set out_p [scan_chain_output $flop_p]
      set out_m [scan_chain_output $flop_m]
      $in_p disconnect
      $in_m disconnect
      $load_p disconnect
      $load_m disconnect
      $in_m connect $net_in_p
      $in_p connect $net_in_m
      $load_p connect $out_m
      $load_m connect $out_p
      lappend ::scan_touched $net_in_p $net_in_m $out_p $out_m

      lset insts $earlier $flop_m
      lset insts $index $flop_p
      set loads [lreplace $loads $earlier $earlier $load_p]
      set loads [lreplace $loads $index $index $load_m]
      lset lines [lindex $chain $earlier] "  flop [lindex $words 1] [lindex $other 2] [lindex $other 3]"
      lset lines [lindex $chain $index] "  flop [lindex $other 1] [lindex $words 2] [lindex $words 3]"
      lappend mended [lindex $words 1]
    }

    # the database now follows the report, element by element
    for {set index 0} {$index < $count} {incr index} {
      if {$index + 1 < $count} {
        set pin [scan_chain_input [lindex $insts [expr {$index + 1}]]]
      } else {
        set pin [scan_end_pin $block $chain_index]
      }
      scan_chain_load [lindex $insts $index] $pin
    }
    incr chain_index
  }

  set handle [open $output w]
  puts $handle "# chain order mended by flow/scan_mend.tcl from the report below"
  puts $handle [join $lines \n]
  close $handle
  return $mended
}
