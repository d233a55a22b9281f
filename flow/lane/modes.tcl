# Lane timing by mode

source [file join [file dirname [info script]] open.tcl]
set stage $::env(LANE_STAGE)
set mode $::env(LANE_MODE)
open_lane_stage $stage
read_lane_constraints $mode
check_lane_timing_setup $mode
estimate_parasitics -placement

# Report setup at the slow corner
file mkdir $lane_build/reports
set report $lane_build/reports/${stage}_$mode.txt
set worst [sta::worst_slack -corner ss -max]
set total [sta::total_negative_slack -corner ss -max]
utl::redirectFileBegin $report
puts "stage $stage, mode $mode, setup at ss with placement parasitics"
puts [format "worst slack %.1f ps, total negative slack %.1f ps" $worst $total]
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
utl::redirectFileEnd
progress [format "%s %s: worst setup slack at ss %.1f ps, total negative slack %.1f ps, paths in %s" \
  $stage $mode $worst $total $report]
