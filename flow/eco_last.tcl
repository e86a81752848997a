# last ECO round on the routed database of the first
# The first round repairs with 15 ps in hand and still lost 18 ps to the
# routes of its 145 changed nets (run 20b: +15.0 estimated, -3.0 routed).
# This round starts from those routes and extracted parasitics, so it changes
# a few cells, and its closing passes repair again on their own extraction
# until 10 ps of setup and 5 ps of hold stand, less 2 ps.
set eco_name eco_last
set eco_setup_margin 10
set eco_hold_margin 5
set eco_closing_passes 3
source [file dirname [info script]]/eco.tcl
