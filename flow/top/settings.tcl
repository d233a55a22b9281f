# Top flow settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top_build $::env(TOP_BUILD)
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# Floorplan targets
set edge_margin 2.0
set row_channel 12.0
set column_channel 8.0
set channel_limit 12.0
set station_depth 6.0
set signal_layers {M2 M3 M4 M5 M6 M7}
set all_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Slow corner views
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib
               AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz
               OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz
               SEQ_RVT_SS_nldm_220123.lib} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
}
read_liberty $::env(TOP_LANE_LIB_SLOW)

# Find the lanes
# Every instance of a hardened block is a lane, and its index is the number its name ends in.
proc lane_instances {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      regexp {(\d+)$} [$inst getName] -> index
      lappend lanes [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $lanes]
}

# Read the functional constraints
proc read_top_sdc {} {
  source constraints/cmd_top_func.sdc
}
