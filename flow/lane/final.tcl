# Lane final views

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] finish_settings.tcl]
open_lane_stage eco
set block [ord::get_db_block]

# Check the routed database
check_placement -verbose
check_lane_macros $block
check_lane_supplies $block full
set ::clock_tree_built 1
read_lane_constraints func
check_lane_timing_setup

# Write the hand-off netlist and layout
write_verilog $lane_build/final.v
write_def $lane_build/final.def
save_lane_stage final
