# Top timing by mode

source flow/top/settings.tcl
set mode $::env(TOP_MODE)
read_db $top_build/placed.odb
source $platform_dir/setRC.tcl
source constraints/cmd_top_$mode.sdc
estimate_parasitics -placement

# Report setup at the slow corner
# Each mode holds scan_en and the MBIST enable as its case analysis says, so shift paths are
# timed on scan_clk only.
set report $top_build/reports/placed_$mode.txt
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
utl::redirectFileBegin $report
puts "stage placed, mode $mode, setup at ss with placement parasitics"
puts [format "worst slack %.1f ps, total negative slack %.1f ps" $worst $total]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
utl::redirectFileEnd
puts [format "top placed %s: worst setup slack at ss %.1f ps, total negative slack %.1f ps, paths in %s" \
  $mode $worst $total $report]
