# Lane placement repair and legalisation

source [file join [file dirname [info script]] open.tcl]
open_lane_stage gplace
set block [ord::get_db_block]
read_lane_constraints func
free_lane_modes
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
progress "buffering ports and repairing the design"
buffer_ports
repair_design
progress "legalising"
detailed_placement

# Repair setup
progress "repairing setup"
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Speed up the critical cells with SLVT
# Cells on failing paths take their SLVT twins, which share the footprint, worst slack first,
# until SLVT holds its budget of the cells.
set ranked {}
set cells 0
set slvt 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
    continue
  }
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  if {$output eq ""} {
    continue
  }
  set slack [get_property $output slack_max]
  if {$slack ne "INF" && $slack < 0 && [llength [get_lib_cells */${base}_ASAP7_75t_SL]]} {
    lappend ranked [list $slack $inst [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]]
  }
}
set budget [expr {int($lane_slvt_budget * $cells) - $slvt}]
set swapped 0
foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$budget - 1}]] {
  replace_cell [lindex $item 1] [lindex $item 2]
  incr swapped
}
progress "swapped $swapped of [llength $ranked] failing cells to SLVT"

# Repair setup again without further swaps
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap
detailed_placement
# No optimize_mirroring: it picks among flips of equal wire length in an order that changes
# from run to run, so two builds from the same database came out with different cell
# orientations (25,835 and 25,833 cells flipped at the clock tree stage), and the lane's
# views then differed from the committed ones. It gained 1.4% of placement wire length.
check_placement -verbose

# Check the result
global_connect
check_lane_macros $block
check_lane_supplies $block full
check_lane_timing_setup

# Report setup and the threshold voltage mix
estimate_parasitics -placement
progress [format "worst setup slack at ss %.1f ps, total negative slack %.1f ps, all modes at once" \
  [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max]]
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] && [[$inst getMaster] getType] eq "CORE"} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
progress [format "%d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $cells \
  [expr {100.0 * [dict get $flavours SL] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] \
  [expr {100.0 * [dict get $flavours R] / $cells}]]

save_lane_stage placed
