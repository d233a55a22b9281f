# Lane global routing

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] finish_settings.tcl]
open_lane_stage cts
set block [ord::get_db_block]
set ::clock_tree_built 1
read_lane_constraints func
free_lane_modes

# Route globally
foreach {layer adjustment} $lane_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $lane_build/reports
progress "global routing"
pin_access
global_route -congestion_report_file $lane_build/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
progress [format "global route: setup at ss %.1f ps (total %.1f ps), hold at ff %.1f ps" \
  [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] [sta::worst_slack -corner ff -min]]

# Repair on the routed estimate
# Slew is repaired 30% under the 0.32 ns limit (0.224 ns). In lane build 9 a BUFx10 driving 78
# loads over a 12 x 10 um box (place20151) read 241 ps at SS and 249 ps at FF on this estimate, and
# 302 ps at SS and 329 ps at FF after detailed routing and extraction: the estimate fell short by
# up to 32%, and a 30% margin (1 / 0.7 = 1.43) covers it. On the estimate 24 pins at SS stood above
# 80% of the limit and none above 90%, so the margin buffers a few dozen nets.
set lane_slew_margin 30
progress "repairing the design, setup and hold"
repair_design -slew_margin $lane_slew_margin
repair_timing -setup -setup_margin $lane_setup_margin -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $lane_hold_margin -repair_tns 100

# Legalise and route again in full
# The incremental router leaves overflow around the new buffers that a full route, with its extra
# iterations, clears.
detailed_placement
progress "global routing after repair"
global_route -congestion_report_file $lane_build/reports/groute_congestion_repaired.rpt -verbose

# Check the result
check_placement -verbose
global_connect
check_lane_supplies $block none
check_lane_timing_setup
estimate_parasitics -global_routing
progress [format "after repair: setup at ss %.1f ps (total %.1f ps), hold at ff %.1f ps (total %.1f ps), hold at ss %.1f ps" \
  [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
  [sta::worst_slack -corner ff -min] [sta::total_negative_slack -corner ff -min] [sta::worst_slack -corner ss -min]]

save_lane_stage groute
