# Top floorplan and pins

source flow/top/settings.tcl

# Read the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_LANE_LEF)
read_verilog $top_build/synth.v
link_design cmd_top

set block [ord::get_db_block]
set lanes [lane_instances]
if {[llength $lanes] != 8} {
  error "expected 8 lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0 1] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
puts "floorplan: lane [$lane_master getName] is $lane_width x $lane_height um"

# Grids
# Lane origins sit on the row grid in y, and on a common multiple of the site and the M5 pitch in
# x, so that the lane's own tracks and pins fall on the top's tracks.
set row_height 0.270
set column_step 0.432
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Size the die
# The die is an L in a W x H box with W = 2H. Six slots span the lower arm and three the upper
# arm, so H = 2 Ph + 2 row channels + the top margin, and W = 6 Pw + 5 column channels + 2 margins.
# Whichever is short takes the slack: the column channels widen up to their limit, or the top
# margin grows.
set lower_y [snap_down $row_channel $row_height]
set upper_y [expr {$lower_y + $lane_height + [snap_down $row_channel $row_height]}]
set die_height [expr {$upper_y + $lane_height + $edge_margin}]
set needed_width [expr {6 * $lane_width + 5 * $column_channel + 2 * $edge_margin}]
if {$needed_width > 2 * $die_height} {
  set die_height [expr {$needed_width / 2}]
}
set die_height [snap_up $die_height $column_step]
set die_width [expr {2 * $die_height}]
set slot_pitch [snap_down [expr {($die_width - 2 * $edge_margin - $lane_width) / 5}] $column_step]
set column_gap [expr {$slot_pitch - $lane_width}]
if {$column_gap > $channel_limit} {
  error "column channels of $column_gap um exceed $channel_limit um: the lane is too tall for its width"
}
set first_x [snap_down [expr {($die_width - 5 * $slot_pitch - $lane_width) / 2}] $column_step]
puts [format "floorplan: die %.3f x %.3f um, slot pitch %.3f um, column channels %.3f um, row channels %.3f um" \
        $die_width $die_height $slot_pitch $column_gap [expr {$upper_y - $lower_y - $lane_height}]]

# Draw the L
# The core is the L itself, so no row enters the notch. The notch corner is snapped to the site
# and row grids, inward. The grid's stacked vias on the outer rails carry M5 pads, which came
# within 40 nm of the M5 pins on the bottom edge and overlapped the m_axis pins on the notch's
# bottom edge. So the rows start three rows above the die edge and end at least 0.7 um below
# the notch, clear of the 0.5 um pins.
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set core_notch_x [snap_down $notch_x 0.054]
set core_notch_y [snap_down [expr {$notch_y - 0.7}] $row_height]
set core_bottom [expr {3 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_bottom $die_width $core_notch_y \
                $core_notch_x $core_notch_y $core_notch_x $die_height 0 $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Block the notch
# Nothing of this level may use the notch: no cell, no wire, no strap, on any layer. The pins end
# on the notch's edges, so a wire that the router ran onto a pin's end touched an obstruction that
# started there. The obstructions of M1 to M6 therefore start 0.1 um inside the notch, which
# leaves no room for a wire but keeps the spacing to a pin's end.
set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
set pin_layer_clearance 0.1
foreach layer_name $all_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set clearance [expr {$layer_name in {M1 M2 M3 M4 M5 M6} ? $pin_layer_clearance : 0.0}]
  odb::dbObstruction_create $block $layer \
    [ord::microns_to_dbu [expr {$notch_x + $clearance}]] [ord::microns_to_dbu [expr {$notch_y + $clearance}]] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
}

# Place the lanes
# Slots are numbered from the left. Lanes 0 to 2 take the lower arm's first three slots and face
# the bottom channel, lanes 3 to 5 take the upper arm and face the middle channel, and lanes 6 and
# 7 take the lower arm's last two slots. The fourth lower slot, right of the inner corner, is the
# hub. Every lane stands R0 with its pins on its bottom edge.
#
# The column beside the hub is the only way from the hub to the middle channel and the s_axis pins,
# and the notch leaves only its left half open above the hub. So lanes 1 and 2 move toward the
# die's left edge until that column reaches the channel limit, and the two columns between lanes 0
# to 2 narrow by as much.
set lane_slots {0 {0 lower} 1 {1 lower} 2 {2 lower} 3 {0 upper} 4 {1 upper} 5 {2 upper} 6 {4 lower} 7 {5 lower}}
set hub_slot 3
set slot_y [dict create lower $lower_y upper $upper_y]
set hub_column_widening [snap_down [expr {$channel_limit - $column_gap}] $column_step]
set lane_shift [dict create 1 [snap_down [expr {$hub_column_widening / 2}] $column_step] 2 $hub_column_widening]
set lane_x [dict create]
foreach entry $lanes {
  lassign $entry index inst
  lassign [dict get $lane_slots $index] slot arm
  set x [expr {$first_x + $slot * $slot_pitch}]
  if {[dict exists $lane_shift $index]} {
    set x [expr {$x - [dict get $lane_shift $index]}]
  }
  dict set lane_x $index $x
  set y [dict get $slot_y $arm]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s in %s slot %d at (%.3f, %.3f)" [$inst getName] $arm $slot $x $y]
}
set hub_x [expr {$first_x + $hub_slot * $slot_pitch}]

# Cut the rows under the lanes
# A lane's edges lie on row boundaries, and the rail on the boundary at a lane's bottom edge
# reached 9 nm into the lane's obstruction. So the rows that touch a lane's top or bottom edge
# are cut too.
cut_rows -halo_width_x 0 -halo_width_y 0.1

# Place the pins
# The streams sit on the notch's inner edges: s_axis on its left edge beside the middle channel,
# and m_axis on its bottom edge above the hub. Clock, reset and BIST pins sit on the bottom edge
# below the hub, and each lane's scan pins below that lane's slot column.
proc place_pin_row {names layer edge start pitch} {
  set pin_length 0.5
  set position $start
  foreach name $names {
    switch $edge {
      bottom {
        set location [list [expr {[snap_down $position 0.048] + 0.012}] [expr {$pin_length / 2}]]
        set size [list 0.024 $pin_length]
      }
      notch_left {
        set location [list [expr {$::notch_x - $pin_length / 2}] [expr {[snap_down $position 0.048] + 0.012}]]
        set size [list $pin_length 0.024]
      }
      notch_bottom {
        set location [list [expr {[snap_down $position 0.048] + 0.012}] [expr {$::notch_y - $pin_length / 2}]]
        set size [list 0.024 $pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    set position [expr {$position + $pitch}]
  }
}

proc sorted_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set pin_pitch 0.384
set s_axis_ports [concat [sorted_ports s_axis_tdata*] [sorted_ports {s_axis_tvalid s_axis_tlast s_axis_tready}]]
place_pin_row $s_axis_ports M4 notch_left [expr {$notch_y + 0.5}] $pin_pitch

set m_axis_ports [concat [sorted_ports m_axis_tdata*] [sorted_ports m_axis_tkeep*] [sorted_ports m_axis_tid*] \
                    [sorted_ports {m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready}]]
set m_axis_pitch [snap_down [expr {($lane_width - 4.0) / [llength $m_axis_ports]}] 0.048]
place_pin_row $m_axis_ports M5 notch_bottom [expr {$hub_x + 2.0}] $m_axis_pitch

set hub_ports [concat [sorted_ports {clk rst_n}] [sorted_ports bist_start] [sorted_ports bist_sel*] \
                 [sorted_ports {bist_done bist_pass bist_fail}] [sorted_ports bist_fail_addr*] \
                 [sorted_ports scan_en]]
set top_chain_ports {}
foreach bit {32 33 34 35} {
  lappend top_chain_ports scan_in\[$bit\] scan_out\[$bit\]
}
set hub_ports [concat $hub_ports $top_chain_ports]
place_pin_row $hub_ports M5 bottom [expr {$hub_x + 10.0}] 1.92

foreach entry $lanes {
  lassign $entry index inst
  lassign [dict get $lane_slots $index] slot arm
  set lane_ports {}
  for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
    lappend lane_ports scan_in\[$bit\] scan_out\[$bit\]
  }
  # An upper arm lane's chains run down the column to the right of its slot, so its pins sit at
  # the foot of that column. A lower arm lane's pins sit below its left part.
  if {$arm eq "upper"} {
    set column [expr {$first_x + ($slot + 1) * $slot_pitch - ($slot_pitch - $lane_width) / 2}]
    set start [expr {$column - 1.92 * ([llength $lane_ports] - 1) / 2.0}]
  } else {
    set start [expr {[dict get $lane_x $index] + 0.2 * $lane_width}]
  }
  place_pin_row $lane_ports M5 bottom $start 1.92
}

# Check that every port is placed
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_name $port]]
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      error "port [get_name $port] has no place"
    }
  }
}

# Record the geometry for the later stages and the floorplan check
set geometry [open $top_build/floorplan_geometry.tcl w]
puts $geometry "# Floorplan geometry, written by flow/top/floorplan.tcl"
foreach name {die_width die_height notch_x notch_y lane_width lane_height first_x slot_pitch lower_y upper_y hub_x} {
  puts $geometry [format "set %s %.4f" $name [set $name]]
}
close $geometry

write_db $top_build/floorplan.odb
puts "floorplan: wrote $top_build/floorplan.odb"
