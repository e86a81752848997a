source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $short_row

# scan flops
# Every plain flop is replaced by its scan twin under the same name. SE follows
# scan_en, and SI takes the flop's own QN until the chains are stitched, which
# keeps the function in functional mode and adds no net. odb refuses a plain
# swapMaster here because the two masters differ in pin count.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] "$name.scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [[$twin findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan flops swapped: $swapped"
global_connect

# port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en gets its own.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$scan_enable getName] \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

# room at the SRAM pin edges
# Every SRAM input needs several hold buffers, which hold repair places beside
# the pin edge after the tree. A blockage along each pin edge, outside the
# macro's halo, keeps the placer's cells off that strip; it is removed once
# global placement is done, so that the later buffers can use it.
set pin_room {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set edge_um [ord::dbu_to_microns [$box getDY]]
  lassign $sram_pin_room_bounds least most
  set room [expr {min($most, max($least, $sram_pin_room_per_density * $inputs / $edge_um))}]
  set halo [ord::microns_to_dbu $macro_halo]
  set width [ord::microns_to_dbu $room]
  set clock_box [[$inst findITerm clk] getBBox]
  if {[$clock_box xMin] < ([$box xMin] + [$box xMax]) / 2} {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - $width}]
  } else {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + $width}]
  }
  lappend pin_room [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  puts [format "pin room %s: %.2f um for %d inputs" [$inst getName] $room $inputs]
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density
foreach blockage $pin_room {
  odb::dbBlockage_destroy $blockage
}

# the placer's timing repair adds buffers with no supply
global_connect

write_db $::env(FLOW_OUTPUT)
