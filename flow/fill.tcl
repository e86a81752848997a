# fill: each flavour's own fillers, since the placer fills a row segment only
# with cells of its neighbours' threshold voltage (DPL-0050 otherwise)
proc fill_rows {} {
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
}
