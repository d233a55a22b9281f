# Top global route

set top_corners {ss ff}
source flow/top/settings.tcl
read_db $top_build/cts.odb
source $platform_dir/setRC.tcl
set_dont_use $top_dont_use
set ::clock_tree_built 1

# Read the constraints on estimated wires
# The port delays take the register nearest the mean clock arrival as their reference, chosen
# when the constraints are read. Without parasitics the choice was a register whose arrival lay
# 50 ps from the mean on the routed wires, so port paths missed hold at sign-off only.
estimate_parasitics -placement
read_top_sdc
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock M4-[lindex $signal_layers end]
set block [ord::get_db_block]
file mkdir $top_build/reports

proc progress {message} {
  puts "groute [clock format [clock seconds] -format %H:%M:%S] $message"
}

proc report_slack {step} {
  set setup [sta::worst_slack -corner ss -max]
  set total [sta::total_negative_slack -corner ss -max]
  unset_case_analysis [get_ports scan_en]
  set hold_ff [sta::worst_slack -corner ff -min]
  set hold_ss [sta::worst_slack -corner ss -min]
  set_case_analysis 0 [get_ports scan_en]
  progress [format "%s: setup at ss %.1f ps (total %.1f ps), hold at ff %.1f ps, hold at ss %.1f ps" \
    $step $setup $total $hold_ff $hold_ss]
  return [list $setup $total $hold_ff $hold_ss]
}

# Adjust the layer capacities
# The lanes block M1 to M6, so M7 is the only layer across them and keeps most of its tracks.
# The channels and the hub hold few cells: 11% of the hub's area is cells. M2 and M3 keep 30% of
# their tracks for the pin access of the stations and the hub logic, and M4 to M6 keep 10%. With
# 50% on M2 and 20% on M4 to M6, the bottom channel below lane 2, which carries the buses of
# lanes 0 and 1 past lane 2's stations, and the mouth of the middle channel overflowed (92 after
# ten iterations). With these settings the same placement routed without overflow.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.1
set_global_routing_layer_adjustment M7 0.1

# Keep the top's wires off the lanes
# Placement leaves no net that must cross a lane. A run across a lane that the router chose anyway
# went on M3 or M5, which the lane blocks, instead of M7, and that overflow never cleared.
foreach entry [lane_instances] {
  set box [[lindex $entry 1] getBBox]
  set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer M7 -adjustment 1.0
}

# Route
progress "routing globally"
pin_access
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $top_build/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "after global route"

# Repair with global route parasitics
# Setup is repaired with scan_en held at 0 and hold with it free, as after the tree.
progress "repairing after global route"
global_route -start_incremental
repair_design_all_modes
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $top_hold_margin -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $top_place_displacement
check_placement
global_route -end_incremental -allow_congestion -congestion_report_file $top_build/reports/groute_congestion_repair.rpt
global_connect

# Report
estimate_parasitics -global_routing
lassign [report_slack "after repair"] setup total hold_ff hold_ss
set report [open $top_build/reports/groute.txt w]
puts $report "# Global route result, written by flow/top/groute.tcl"
puts $report [format "setup_ss_ps %.1f" $setup]
puts $report [format "setup_tns_ss_ps %.1f" $total]
puts $report [format "hold_ff_ps %.1f" $hold_ff]
puts $report [format "hold_ss_ps %.1f" $hold_ss]
close $report
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $top_build/reports/groute_setup.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $top_build/reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_build/reports/groute_drv.rpt

# Save
write_db $top_build/groute.odb.part
file rename -force $top_build/groute.odb.part $top_build/groute.odb
progress "wrote $top_build/groute.odb"
