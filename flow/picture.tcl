# layout picture of a database, for the README and the run records
# With PICTURE_HEATMAP set (say RUDY), the picture shows that heat map over
# the cells in place of the wires, and the map's bins are written beside it
# as CSV: the estimated routing congestion of every bin in percent.
read_db $::env(FLOW_INPUT)
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
set heatmap [expr {[info exists ::env(PICTURE_HEATMAP)] ? $::env(PICTURE_HEATMAP) : ""}]
if {$heatmap eq "RUDY"} {
  lappend options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false}
} elseif {$heatmap ne ""} {
  error "picture: no heat map named $heatmap"
}
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}] \
  {*}$options $::env(PICTURE_OUTPUT)
if {$heatmap ne ""} {
  gui::dump_heatmap $heatmap [file rootname $::env(PICTURE_OUTPUT)].csv
}
