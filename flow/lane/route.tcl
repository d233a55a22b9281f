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

# Save the wires before anything else
# The router's markers stay in route_drc.rpt for the sign-off routing check to judge.
set violations [detailed_route_num_drvs]
progress "detailed routing left $violations violations, listed in $lane_build/reports/route_drc.rpt"
save_lane_stage route
