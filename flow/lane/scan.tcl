# Lane scan flop swap

source [file join [file dirname [info script]] open.tcl]
source $lane_root/flow/common/scan.tcl
open_lane_stage grid
set block [ord::get_db_block]

# Swap the flops
# OpenROAD's scan_replace crashes on this kit, so the swap is done on the database. The chains
# are stitched after global placement, when the flops have their places.
progress "swapping flops for scan flops"
set swapped [swap_scan_flops $block scan_en]
progress "swapped $swapped flops"
global_connect
check_lane_supplies $block none

save_lane_stage scan
