# Lane floorplan

source [file join [file dirname [info script]] open.tcl]
source $lane_root/flow/common/scan.tcl

# Read the netlist
progress "reading the synthesized netlist"
read_lane_libraries
read_lane_lefs
read_verilog $lane_build/synth.v
link_design cmd_lane
set_dont_use $lane_dont_use
read_lane_constraints func
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sum the areas
# Flops count at the size of their scan twins, which replace them before placement.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
progress [format "cells %.1f um2 with %d scan flops, macros %.1f um2" $cell_area $flop_count $macro_area]

# Size the core
# The outline keeps its height ratio, and the tap count follows the core size, so solve for the
# core width a few times over.
set site_width 0.054
set row_height 0.27
set tap_area [master_area [[ord::get_db] findMaster $lane_tap_cell]]
set tap_area_estimate 0.0
set stretch [expr {2.0 * $lane_height_ratio * $lane_core_margin + $lane_height_offset - 2.0 * $lane_core_margin}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_area_estimate) / $lane_utilisation}]
  set core_width [expr {(-$stretch + sqrt($stretch * $stretch + 4.0 * $lane_height_ratio * $core_area)) / (2.0 * $lane_height_ratio)}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {$lane_height_ratio * $core_width + $stretch}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set rows [expr {round($core_height / $row_height)}]
  set taps_per_row [expr {ceil($core_width / $lane_tap_distance) + 2}]
  set tap_area_estimate [expr {$rows * $taps_per_row * $tap_area}]
}
set planned [expr {($cell_area + $macro_area + $tap_area_estimate) / ($core_width * $core_height)}]
set margin $lane_core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
progress [format "core %.3f x %.3f um, outline %.3f x %.3f um, planned utilisation %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $planned}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the banks
set counters {}
set weights {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend counters [list [$inst getName] $inst]
  } elseif {$master eq "fakeram7_64x256"} {
    lappend weights [list [$inst getName] $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: unexpected macro $master"
  }
}
set counters [lmap item [lsort -dictionary -index 0 $counters] {lindex $item 1}]
set weights [lmap item [lsort -dictionary -index 0 $weights] {lindex $item 1}]
if {[llength $counters] != 3 || [llength $weights] != 3} {
  error "floorplan: expected three counter and three weight banks, found [llength $counters] and [llength $weights]"
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc place_bank {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  progress [format "placed %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Place the banks
# All pins of a bank are on one side edge on M4, so a bank faces its pins to the logic with R0
# (pins to the left) or MY (pins to the right), and its y sits on the M4 track pitch so that each
# pin lies on a track. The counter banks stand along the top edge, the first against the left
# edge and the other two back to back, with the stretch logic in the channels in front of their
# pins. The weight banks stand in a column against the right edge, facing the mixer.
set track 0.048
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set counter_master [[lindex $counters 0] getMaster]
set weight_master [[lindex $weights 0] getMaster]
set counter_width [microns [$counter_master getWidth]]
set counter_height [microns [$counter_master getHeight]]
set weight_width [microns [$weight_master getWidth]]
set weight_height [microns [$weight_master getHeight]]
set channels [expr {$core_width - 3 * $counter_width - $weight_width}]
if {$channels < 20.0 || 3 * $weight_height > $core_height - 20.0} {
  error "floorplan: core $core_width x $core_height um leaves no room for the bank arrangement"
}
set counter_channel [snap_down [expr {$channels * $lane_counter_channel_share}] $site_width]
set counter_y [snap_down [expr {$core_top - $counter_height}] $track]
set back_to_back [expr {$core_left + $counter_width + $counter_channel}]

place_bank [lindex $counters 0] $core_left $counter_y MY
place_bank [lindex $counters 1] $back_to_back $counter_y R0
place_bank [lindex $counters 2] [expr {$back_to_back + $counter_width}] $counter_y MY

# A gap between stacked weight banks keeps each bank's lowest pin clear of the bank below, whose
# top edge is otherwise within the M4 spacing of that pin.
set weight_x [snap_down [expr {$core_right - $weight_width}] $site_width]
set weight_top $core_top
foreach bank $weights {
  set weight_y [snap_down [expr {$weight_top - $weight_height}] $track]
  place_bank $bank $weight_x $weight_y R0
  set weight_top [snap_down [expr {$weight_y - $lane_weight_bank_gap}] $track]
}
check_lane_macros $block

# Reserve room for hold buffers
# A strip in front of each bank's pins, beyond the halo and the end caps, is kept free of cells
# until the clock tree stage removes the blockage for the hold buffers.
set buffer_area [master_area [[ord::get_db] findMaster $lane_hold_buffer_cell]]
set end_cap [microns [[[ord::get_db] findMaster $lane_tap_cell] getWidth]]
foreach inst [concat $counters $weights] {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [microns [$box getDY]]
  set room [expr {$inputs * $lane_hold_buffers * $buffer_area / $lane_hold_strip_fill}]
  set strip [expr {ceil($room / $height / $site_width) * $site_width}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {ceil(([microns [$box xMax]] + $lane_macro_halo) / $site_width) * $site_width + $end_cap}]
    set x1 [expr {$x0 + $strip}]
  } else {
    set x1 [expr {floor(([microns [$box xMin]] - $lane_macro_halo) / $site_width) * $site_width - $end_cap}]
    set x0 [expr {$x1 - $strip}]
  }
  create_blockage -region [list $x0 [microns [$box yMin]] $x1 [microns [$box yMax]]]
  progress [format "hold buffer strip of %.3f um for %d inputs of %s" $strip $inputs [$inst getName]]
}

# Place the pins
# Every pin sits on the bottom edge on an M5 track, in interface groups two pitches apart, with
# the clock near the middle.
set groups {feed_* rst_n clk out_* bist_* scan_*}
set ordered {}
set placed {}
foreach pattern $groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [lsearch -exact $placed $name] < 0} {
      lappend members $name
    }
  }
  if {![llength $members]} {
    error "floorplan: no port matches $pattern"
  }
  set members [lsort -dictionary $members]
  lappend placed {*}$members
  lappend ordered {*}$members {} {}
}
set ordered [lrange $ordered 0 end-2]
if {[llength $placed] != [llength [$block getBTerms]]} {
  error "floorplan: [expr {[llength [$block getBTerms]] - [llength $placed]}] ports fit no pin group"
}
set span [expr {([llength $ordered] - 1) * $lane_pin_pitch}]
set m5_offset 0.012
set x [expr {$m5_offset + [snap_down [expr {($die_width - $span) / 2.0}] $track]}]
foreach name $ordered {
  if {$name ne ""} {
    place_pin -pin_name $name -layer $lane_pin_layer -location [list $x [expr {$lane_pin_length / 2.0}]] \
      -pin_size [list 0.024 $lane_pin_length] -force_to_die_boundary
  }
  set x [expr {$x + $lane_pin_pitch}]
}
progress [format "placed %d pins over %.1f um of the bottom edge" [llength $placed] $span]

save_lane_stage floorplan
