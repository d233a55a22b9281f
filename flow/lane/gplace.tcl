# Lane global placement

source [file join [file dirname [info script]] open.tcl]
source $lane_root/flow/common/scan.tcl
open_lane_stage scan
set block [ord::get_db_block]
read_lane_constraints func
free_lane_modes

# Place the cells
# The synthesis buffers go first, so that placement and repair buffer by distance instead.
progress "global placement, timing driven"
remove_buffers
global_placement -timing_driven -density $lane_place_density -pad_left 1 -pad_right 1

# Stitch the chains
progress "stitching $lane_scan_chains scan chains"
set lengths [stitch_scan_chains $block $lane_scan_chains scan_in scan_out \
  [[ord::get_db] findMaster $lane_scan_out_buffer] $lane_build/scan_chains.txt]
progress "chain lengths $lengths"
global_connect

# Check the placed database
check_lane_macros $block
check_lane_supplies $block floorplan
check_lane_timing_setup

save_lane_stage gplace
