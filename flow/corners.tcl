set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/settings.tcl
set_thread_count $threads

# slow and fast corners
# The sram views are typical only, so both corners read the same file and the
# constraints derate them.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach {scene tag} {slow SS fast FF} {
  foreach flavour $::env(FLOW_VT) {
    set vt [string map {VT ""} $flavour]
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $scene $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
    }
  }
  foreach ram {fakeram7_2048x39 fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_liberty -corner $scene $platform_dir/lib/NLDM/$ram.lib
  }
}

read_db $::env(FLOW_INPUT)
