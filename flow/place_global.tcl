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

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# the placer's timing repair adds buffers with no supply
global_connect

write_db $::env(FLOW_OUTPUT)
