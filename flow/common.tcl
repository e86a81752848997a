set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/settings.tcl
set_thread_count $threads

# slow corner libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
foreach flavour $::env(FLOW_VT) {
  set tag [string map {VT ""} $flavour]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*]
  }
}
foreach ram {fakeram7_2048x39 fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $platform_dir/lib/NLDM/$ram.lib
}

read_db $::env(FLOW_INPUT)
