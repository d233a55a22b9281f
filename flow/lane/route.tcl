# Lane detailed routing

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] finish_settings.tcl]
open_lane_stage groute
set block [ord::get_db_block]
set_thread_count $::env(LANE_ROUTE_THREADS)

# Route in detail on the global route's guides
progress "detailed routing"
file mkdir $lane_build/reports
detailed_route -output_drc $lane_build/reports/route_drc.rpt -droute_end_iter $lane_route_iterations -verbose 1
set violations [detailed_route_num_drvs]
progress "detailed routing left $violations violations"

# Fill the rows
filler_placement $lane_fill_cells
check_placement -verbose
global_connect
check_lane_supplies $block full

save_lane_stage route
if {$violations > 0} {
  error "detailed routing left $violations violations, listed in $lane_build/reports/route_drc.rpt"
}
