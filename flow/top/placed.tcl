# Top placement

source flow/top/settings.tcl
read_db $top_build/pdn.odb
source $top_build/floorplan_geometry.tcl
source $platform_dir/setRC.tcl
read_top_sdc

set block [ord::get_db_block]
file mkdir $top_build/reports

# Limit the routing layers
# The top routes signals up to M7, the only layer it may use over a lane. M8 and M9 carry power.
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock M4-[lindex $signal_layers end]

# Buffer the ports
# buffer_ports leaves out an input under case analysis, so scan_en gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_input

# Pre-place the lane-side stations
# The last register of every lane's feed, BIST and reset paths and the first one of its output
# and result paths stand in the channel just in front of that lane's pins, so the last hop is the
# same short wire for all eight lanes. Each cell that a lane pin reaches without passing a register
# starts under that pin, in the channel half next to the lane, and is held there while the rest
# is placed. The other half of the channel stays free for the buses to the lanes further on. The
# scan pins go straight to ports and are left out.
set station_cells {}
foreach entry [lane_instances] {
  lassign $entry index lane
  set lane_name [$lane getName]
  set lane_y [ord::dbu_to_microns [[$lane getBBox] yMin]]
  set placed 0
  foreach pin [get_pins -of_objects [get_cells $lane_name]] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk VDD VSS} || [string match scan_* $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set cone [get_fanin -to $pin -flat -only_cells]
    } else {
      set cone [get_fanout -from $pin -flat -only_cells]
    }
    set pin_box [[$block findITerm "$lane_name/$name"] getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set depth 0.5
    foreach cell $cone {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq $lane || [dict exists $station_cells $inst]} {
        continue
      }
      set y [expr {$lane_y - $depth}]
      set depth [expr {min($depth + 0.8, $station_depth - 0.5)}]
      place_inst -name [$inst getName] -location [list $pin_x $y] -status FIRM
      dict set station_cells $inst $index
      incr placed
    }
  }
  puts "place: $placed lane-side station cells in front of $lane_name"
}

# Place globally
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
dict for {inst index} $station_cells {
  $inst setPlacementStatus PLACED
}

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -max_passes 5
detailed_placement
check_placement

# Report
estimate_parasitics -placement
set report $top_build/reports/placed.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $top_build/reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 > $top_build/reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_build/reports/placed_drv.rpt
report_design_area

set cell_count 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  }
}
set out [open $report w]
puts $out [format "cells %d" $cell_count]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "tap_area_um2 %.1f" $tap_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "core_area_um2 %.1f" $core_area]
puts $out [format "utilisation_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $out [format "worst_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "total_negative_slack_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $out
puts "place: [join [split [string trim [exec cat $report]] \n] {, }]"

write_db $top_build/placed.odb
write_verilog $top_build/placed.v
write_def $top_build/placed.def
puts "place: wrote $top_build/placed.odb"
