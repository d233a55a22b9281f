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

# Route
progress "routing globally"
top_global_route $top_build/reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_slack "after global route"

# Repair with global route parasitics
# Setup is repaired with scan_en held at 0 and hold with it free, as after the tree, both with the
# margins that settings.tcl explains.
progress "repairing after global route"
global_route -start_incremental
repair_design_all_modes
repair_timing -setup -setup_margin $top_groute_setup_margin -repair_tns 100 -max_passes 10 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -setup_margin 0 -hold_margin $top_groute_hold_margin -repair_tns 100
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
