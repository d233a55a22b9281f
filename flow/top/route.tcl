# Top detailed route and fill

set top_corners {ss ff}
source flow/top/settings.tcl
read_db $top_build/groute.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock M4-[lindex $signal_layers end]
set_thread_count $top_route_threads
set block [ord::get_db_block]
file mkdir $top_build/reports

proc progress {message} {
  puts "route [clock format [clock seconds] -format %H:%M:%S] $message"
}

# Fill the rows ahead of routing
# Decap cells carry first-metal shapes, so they go in while the router can still see them.
# filler_placement stops on a gap that its cells can't close exactly, so the filler cells, down
# to one site wide, go in the same call. The RVT cells' implant needs RVT filler beside them.
filler_placement [concat $top_decap_cells $top_fill_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R]
progress "[llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] DECAP*]] decap cells placed"

# Route in detail on the global route's guides
progress "detailed routing with [expr {$top_route_threads}] threads"
detailed_route -output_drc $top_build/reports/route_drc.rpt -droute_end_iter $top_route_iterations -verbose 1
set violations [detailed_route_num_drvs]
progress "detailed routing left $violations violations"

check_placement -verbose
global_connect

# Check that every row is filled
# Sites covered by cells, taps and fill must equal the sites of the rows outside the lanes.
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr covered [expr {[$master getWidth] / $site_width}]
  }
}
progress "rows hold $row_sites sites, cells and fill cover $covered"
if {$covered != $row_sites} {
  error "[expr {$row_sites - $covered}] row sites are left empty"
}

# Save
write_db $top_build/route.odb.part
file rename -force $top_build/route.odb.part $top_build/route.odb
progress "wrote $top_build/route.odb"

# Time the routed layout
# Extraction drops the router's patches, so it runs only after the database is written. The
# constraints are read on the extracted wires, since the port delays take their reference register
# from the clock arrivals then, and the parasitics are read again after them, since a load set
# after them is timed wrongly until then.
set ::clock_tree_built 1
# The platform's via resistances stand in the database in kilohms, so the kit's are set first,
# as sign-off's extraction has them.
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/route.spef
foreach corner $top_corners {
  read_spef -corner $corner $top_build/route.spef
}
read_top_sdc
foreach corner $top_corners {
  read_spef -corner $corner $top_build/route.spef
}
set setup [sta::worst_slack -corner ss -max]
set total [sta::total_negative_slack -corner ss -max]
unset_case_analysis [get_ports scan_en]
set hold_ff [sta::worst_slack -corner ff -min]
set hold_ss [sta::worst_slack -corner ss -min]
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $top_build/reports/route_hold.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $top_build/reports/route_setup.rpt
set report [open $top_build/reports/route.txt w]
puts $report "# Routed result with extracted parasitics, written by flow/top/route.tcl"
puts $report "router_violations $violations"
puts $report [format "setup_ss_ps %.1f" $setup]
puts $report [format "setup_tns_ss_ps %.1f" $total]
puts $report [format "hold_ff_ps %.1f" $hold_ff]
puts $report [format "hold_ss_ps %.1f" $hold_ss]
close $report
progress [format "extracted: setup at ss %.1f ps (total %.1f ps), hold at ff %.1f ps, hold at ss %.1f ps" \
  $setup $total $hold_ff $hold_ss]
# Report what the router left
# The stage ends normally so that the ECO, the stream and sign-off judge the routed top, which
# fails the routing check while markers remain.
if {$violations > 0} {
  progress "detailed routing left $violations violations, listed in $top_build/reports/route_drc.rpt"
}
