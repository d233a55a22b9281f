# Top placement

source flow/top/settings.tcl
source flow/common/scan.tcl
read_db $top_build/scan.odb
source $top_build/floorplan_geometry.tcl
source $platform_dir/setRC.tcl
read_top_sdc

# Free scan_en for the flow
# With scan_en held at 0, the stitched shift paths would get no repair. With it held at 1, OpenSTA
# passes no clock edge through the clock gates, whose test enable is scan_en, and their registers
# would go untimed. So the flow times shift and functional paths at once on core_clk.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
file mkdir $top_build/reports

# Keep the columns between lanes free of cells
# A column between two lanes of one arm, or between a lane and the die's edge, carries no bus.
# The top has no horizontal layer across a lane, so a cell placed there at mid-height reaches the
# channels only by a long detour, and the first global route overflowed across every lane. Only the
# column beside the hub, which joins the two arms, takes cells.
set lane_boxes {}
foreach entry [lane_instances] {
  lappend lane_boxes [[lindex $entry 1] getBBox]
}
set die_right [ord::microns_to_dbu $die_width]
set column_limit [ord::microns_to_dbu $channel_limit]
set column_blockages {}
foreach box $lane_boxes {
  set left 0
  set right $die_right
  foreach other $lane_boxes {
    if {[$other yMin] != [$box yMin]} {
      continue
    }
    if {[$other xMax] <= [$box xMin]} {
      set left [expr {max($left, [$other xMax])}]
    }
    if {[$other xMin] >= [$box xMax]} {
      set right [expr {min($right, [$other xMin])}]
    }
  }
  if {$left == 0 && [$box xMin] > 0} {
    lappend column_blockages [odb::dbBlockage_create $block 0 [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[$box xMax] < $right && $right - [$box xMax] <= $column_limit} {
    lappend column_blockages [odb::dbBlockage_create $block [$box xMax] [$box yMin] $right [$box yMax]]
  }
}
puts "place: [llength $column_blockages] columns beside lanes kept free of cells"

# Take out the synthesis buffers
# A synthesis buffer that placement leaves in the wrong channel splits a hub-to-lane net into
# pieces that the corner buffers below can't follow. repair_design buffers the nets again.
remove_buffers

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

# Find the hub-side stations
# A station slice whose registers reach the dispatcher, the collector or the MBIST controller
# without passing a register closes a loop through that logic in one cycle: the collector's slot
# check feeds the slice's load enable, and the dispatcher's valid meets its in_ready. Left free,
# the placer drew these slices toward their lanes, up to 350 um from the hub, and the loop carried
# that wire twice.
set hub_units {u_dispatch u_collect u_mbist_ctrl}
set slices {}
foreach inst [$block getInsts] {
  if {[regexp {^(g_link\\\[\d+\\\]\.u_\w+_station\.g_slice\\\[\d+\\\])\.} [$inst getName] -> slice]} {
    dict lappend slices $slice $inst
  }
}
set hub_groups {}
dict for {slice insts} $slices {
  set outputs {}
  foreach inst $insts {
    if {[[$inst getMaster] isSequential]} {
      lappend outputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
  }
  foreach cell [get_fanout -from $outputs -flat -only_cells] {
    if {[lindex [split [get_full_name $cell] .] 0] in $hub_units} {
      dict set hub_groups $slice $insts
      break
    }
  }
}

# Add the MBIST controller with its lane result registers
# The result select reads all eight lanes' results in one cycle, so they stay together at the hub.
set controller {}
foreach inst [$block getInsts] {
  if {[string match u_mbist_ctrl.* [$inst getName]]} {
    lappend controller $inst
  }
}
dict set hub_groups u_mbist_ctrl $controller
puts "place: [expr {[dict size $hub_groups] - 1}] hub-side station slices"

# Hold each lane-side slice together
# The pin cones leave out a lane-side slice's skid entry. With the hub-side slice held at the hub,
# the placer drew that entry toward it, and the skid select then crossed the whole bus to the
# output register. The rest of the slice starts beside its pre-placed cells, in the same channel half.
set tile_fill 0.5
set row_height 0.270
set lane_rest 0
dict for {slice insts} $slices {
  if {[dict exists $hub_groups $slice]} {
    continue
  }
  set xs {}
  set index ""
  foreach inst $insts {
    if {[dict exists $station_cells $inst]} {
      lappend xs [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
      set index [dict get $station_cells $inst]
    }
  }
  if {$index eq ""} {
    continue
  }
  set lane [lindex [lsearch -index 0 -inline [lane_instances] $index] 1]
  set lane_y [ord::dbu_to_microns [[$lane getBBox] yMin]]
  set tile_width 16.0
  set tile_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $tile_width / 2}]
  set x $tile_x
  set y [expr {$lane_y - 0.5}]
  foreach inst $insts {
    if {[dict exists $station_cells $inst]} {
      continue
    }
    set width [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] / $tile_fill}]
    if {$x + $width > $tile_x + $tile_width} {
      set x $tile_x
      set y [expr {max($y - 2 * $row_height, $lane_y - $station_depth + 0.5)}]
    }
    place_inst -name [$inst getName] -location [list $x [expr {floor($y / $row_height) * $row_height}]] -status FIRM
    dict set station_cells $inst $index
    set x [expr {$x + $width}]
    incr lane_rest
  }
}
puts "place: $lane_rest more lane-side slice cells beside their slices"

# Pre-place the hub logic
# Each group starts in a tile of its own near the hub's top-left corner, where the s_axis and
# m_axis pins meet, and is held there while the rest is placed. Cells take every other row at
# half the row's width, so the logic that joins them fits in between.
set tile_width 9.0
set tile_gap 2.0
set hub_top [expr {$lower_y + $lane_height - 6.0}]
set hub_cells {}
set tile_x [expr {$hub_x + 4.0}]
set tile_y $hub_top
set row_bottom $hub_top
foreach slice [lsort -dictionary [dict keys $hub_groups]] {
  if {$tile_x + $tile_width > $hub_x + $lane_width - 4.0} {
    set tile_x [expr {$hub_x + 4.0}]
    set tile_y [expr {$row_bottom - $tile_gap}]
  }
  set x $tile_x
  set y $tile_y
  foreach inst [dict get $hub_groups $slice] {
    set width [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] / $tile_fill}]
    if {$x + $width > $tile_x + $tile_width} {
      set x $tile_x
      set y [expr {$y - 2 * $row_height}]
    }
    place_inst -name [$inst getName] -location [list $x [expr {floor($y / $row_height) * $row_height}]] -status FIRM
    lappend hub_cells $inst
    set x [expr {$x + $width}]
  }
  set row_bottom [expr {min($row_bottom, $y - 2 * $row_height)}]
  set tile_x [expr {$tile_x + $tile_width + $tile_gap}]
}
puts "place: [llength $hub_cells] hub cells in tiles down to y = [format %.1f $row_bottom] um"

# Place globally
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Take out the buffers of timing-driven placement
# They stand on the straight line between a hub station and a lane, often in the channel on the
# far side of a lane, and would split the nets that get corner buffers below.
set placer_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^place\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend placer_buffers [$inst getName]
  }
}
if {[llength $placer_buffers]} {
  remove_buffers {*}$placer_buffers
}
puts "place: removed [llength $placer_buffers] buffers of timing-driven placement"
dict for {inst index} $station_cells {
  $inst setPlacementStatus PLACED
}
foreach inst $hub_cells {
  $inst setPlacementStatus PLACED
}

# Free the top's chain outputs
# Synthesis drives the unused scan_out bits 32 to 35 from a tie cell through a buffer each, which
# buffer_ports leaves alone. The ports go onto the tie net itself, so that stitching removes the
# tie cell once the last chain drives its port. Each port joins the tie net before its buffer and
# net are removed, because a port left without a net stops OpenROAD (ORD-2008).
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set top_scan_first_bit 32
set top_scan_chains 4
for {set bit $top_scan_first_bit} {$bit < $top_scan_first_bit + $top_scan_chains} {incr bit} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  set net [$port getNet]
  set buffer [net_driver $net]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set tie_net [[$buffer findITerm A] getNet]
  set tie [net_driver $tie_net]
  if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    $port connect $tie_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Stitch the top's own chains
# The chain procedure numbers its ports from bit 0, and the top's chains take bits 32 to 35 of the
# scan ports. Those ports carry a name of their own while it runs, and the map then gives each
# chain by its scan_in bit, as the lanes' bits appear at the boundary.
set chain_ports {}
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
  set bit [expr {$top_scan_first_bit + $chain}]
  foreach {port local} [list scan_in\[$bit\] top_chain_in\[$chain\] scan_out\[$bit\] top_chain_out\[$chain\]] {
    [$block findBTerm $port] rename $local
    lappend chain_ports $local $port
  }
}
set lengths [stitch_scan_chains $block $top_scan_chains top_chain_in top_chain_out \
  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $top_build/scan_chains.local]
foreach {local port} $chain_ports {
  [$block findBTerm $local] rename $port
}

set local_map [open $top_build/scan_chains.local]
set map [open $top_build/scan_chains.txt w]
while {[gets $local_map line] >= 0} {
  regexp {^(\d+) (.*)$} $line -> chain name
  puts $map "[expr {$top_scan_first_bit + $chain}] $name"
}
close $local_map
close $map
file delete $top_build/scan_chains.local
puts "place: stitched $top_scan_chains scan chains of $lengths flops, map in $top_build/scan_chains.txt"

# Buffer the chain inputs
# buffer_ports passed these inputs over, because nothing loaded them until now.
for {set bit $top_scan_first_bit} {$bit < $top_scan_first_bit + $top_scan_chains} {incr bit} {
  insert_buffer -net scan_in\[$bit\] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_in_${bit}_input
}
global_connect

# Keep the mouth of the middle channel free of cells
# Every net between the hub and the upper lanes, and the s_axis bus, passes the corner where the
# middle channel meets the hub column. Cells there would take the tracks that these nets need.
set mouth_box [list [expr {$hub_x - 30.0}] [expr {$lower_y + $lane_height - 12.0}] $hub_x $upper_y]
set mouth_blockage [odb::dbBlockage_create $block {*}[lmap value $mouth_box {ord::microns_to_dbu $value}]]

# Legalize before the nets are sorted by region
# Global placement leaves some cells over the lanes, which only legalization moves into a channel.
detailed_placement -max_displacement $top_place_displacement

# Route the long hops through the channels
# The top has no horizontal layer across a lane, and the lanes leave only their columns and the
# hub for vertical runs. A net between the hub and a lane station, or between the bottom and the
# middle channel, would be buffered along the straight line between its pins, across a lane, and
# legalization then pulls the buffers into channels on either side of that lane. Such a net gets a
# buffer at each corner of its way through the channels before repair: the bottom channel below
# the hub's left or right edge, the foot or the head of a column, and the middle channel's mouth.
# The mouth is where the column beside the hub opens into the middle channel under the notch, and
# the s_axis bus passes it too. The bottom channel is full with the buses of lanes 0 to 2 below
# lane 2, so every upper lane goes by the mouth. An upper lane listed in upper_lane_columns would
# go by the bottom channel and the column right of the lower lane with the given index instead.
# Nets of more than 64 loads are left to repair_design.
set column_gap [expr {$slot_pitch - $lane_width}]
set channel_bottom_y [expr {$lower_y / 2}]
set channel_middle_y [expr {($lower_y + $lane_height + $upper_y) / 2}]
set hub_right [expr {$hub_x + $lane_width}]

# Find the columns right of lanes 0 to 2
# The floorplan moves lanes 1 and 2 off their slots to widen the column beside the hub.
set lower_left_lanes {}
foreach entry [lane_instances] {
  set box [[lindex $entry 1] getBBox]
  if {[$box yMin] < [ord::microns_to_dbu $upper_y] && [$box xMax] < [ord::microns_to_dbu $hub_x]} {
    lappend lower_left_lanes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set lower_left_lanes [lsort -real -index 0 $lower_left_lanes]
set columns {}
foreach lane $lower_left_lanes next [concat [lrange $lower_left_lanes 1 end] [list [list $hub_x]]] {
  lappend columns [expr {([lindex $lane 1] + [lindex $next 0]) / 2}]
}
set hub_left [lindex $lower_left_lanes end 1]
set hub_column [lindex $columns end]

# A lane's pins reach 0.54 um into the lane from its bottom edge, so they count with the channel below.
proc pin_region {x y} {
  global lower_y lane_height upper_y hub_left hub_right
  if {$y < $lower_y + 1.0} {
    if {$x < $hub_left} {
      return bottom_left
    } elseif {$x > $hub_right} {
      return bottom_right
    }
    return bottom_hub
  }
  if {$y < $lower_y + $lane_height} {
    if {$x >= $hub_left && $x <= $hub_right} {
      return hub
    }
    return other
  }
  if {$y < $upper_y + 1.0 && $x < $hub_left} {
    return middle
  }
  return other
}

proc nearest_column {x} {
  global columns
  set best [lindex $columns 0]
  foreach column $columns {
    if {abs($column - $x) < abs($best - $x)} {
      set best $column
    }
  }
  return $best
}

# List the corners from a driver's region to a load's, nearest the driver first
proc waypoints {from to load_x driver_x upper_column} {
  global channel_bottom_y channel_middle_y hub_right column_gap hub_column columns hub_x
  set hub_foot_left [list $hub_column $channel_bottom_y]
  set hub_foot_right [list [expr {$hub_right + $column_gap / 2}] $channel_bottom_y]
  set mouth [list [expr {$hub_x - 34.0}] $channel_middle_y]
  switch -- "$from $to" {
    "hub bottom_left" - "bottom_left hub" {
      return [list $hub_foot_left]
    }
    "hub bottom_right" - "bottom_right hub" {
      return [list $hub_foot_right]
    }
    "hub middle" {
      if {$upper_column eq ""} {
        return [list $mouth]
      }
      set column [lindex $columns $upper_column]
      return [list $hub_foot_left [list $column $channel_bottom_y] [list $column $channel_middle_y]]
    }
    "middle hub" {
      if {$upper_column eq ""} {
        return [list $mouth]
      }
      set column [lindex $columns $upper_column]
      return [list [list $column $channel_middle_y] [list $column $channel_bottom_y] $hub_foot_left]
    }
    "bottom_left middle" {
      set column [nearest_column $driver_x]
      return [list [list $column $channel_bottom_y] [list $column $channel_middle_y]]
    }
    "middle bottom_left" {
      set column [nearest_column $load_x]
      return [list [list $column $channel_middle_y] [list $column $channel_bottom_y]]
    }
    "bottom_right middle" - "bottom_hub middle" {
      return [list [list $hub_column $channel_bottom_y] $mouth]
    }
    "middle bottom_right" - "middle bottom_hub" {
      return [list $mouth [list $hub_column $channel_bottom_y]]
    }
  }
  return {}
}

proc pin_position {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    lassign [[$object getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Move stray cells to their neighbours' channel
# Legalization takes a cell that global placement left over a lane to the nearest channel, which
# can be the one on the far side of the lane from the cells it connects to. A cell with at least
# twice as many neighbours elsewhere as in its own channel moves to the mean place of the
# neighbours in the channel or hub that holds most of them. Pre-placed cells stay.
for {set pass 0} {$pass < 3} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE" ||
        [dict exists $station_cells $inst] || $inst in $hub_cells} {
      continue
    }
    lassign [$inst getLocation] x y
    set region [pin_region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$region ni {middle bottom_left bottom_right}} {
      continue
    }
    set neighbours [dict create]
    set shared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [pin_position $other] other_x other_y
        set other_region [pin_region $other_x $other_y]
        if {$other_region eq $region} {
          incr shared
        } elseif {$other_region ne "other"} {
          dict lappend neighbours $other_region [list $other_x $other_y]
        }
      }
    }
    set elsewhere [tcl::mathop::+ 0 {*}[lmap {key points} $neighbours {llength $points}]]
    if {!$elsewhere || $shared * 2 >= $elsewhere} {
      continue
    }
    set best ""
    dict for {other_region points} $neighbours {
      if {$best eq "" || [llength $points] > [llength [dict get $neighbours $best]]} {
        set best $other_region
      }
    }
    set points [dict get $neighbours $best]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation [ord::microns_to_dbu $mean_x] [ord::microns_to_dbu $mean_y]
    incr moved
  }
  puts "place: moved $moved stray cells to their neighbours' channel"
  detailed_placement -max_displacement $top_place_displacement
}

# Choose the column for an upper lane's net
# The link registers name their lane, since a lane's cells in the middle channel may lie in front
# of its neighbour. Other nets go by the place of their pin in the middle channel.
set upper_lane_columns {}
proc upper_column {names middle_x} {
  global upper_lane_columns columns
  foreach name $names {
    if {[regexp {^g_link\\\[(\d+)\\\]} $name -> lane] && [dict exists $upper_lane_columns $lane]} {
      return [dict get $upper_lane_columns $lane]
    } elseif {[regexp {^g_link\\\[\d+\\\]} $name]} {
      return ""
    }
  }
  for {set index 0} {$index < [dict size $upper_lane_columns]} {incr index} {
    if {$middle_x < [lindex $columns $index]} {
      return $index
    }
  }
  return ""
}

set routed_nets {}
set region_pairs [dict create]
set mouth_choice [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength $loads] > 64} {
    continue
  }
  lassign [pin_position $driver] driver_x driver_y
  set driver_region [pin_region $driver_x $driver_y]
  set driver_name [expr {[string match *dbBTerm* $driver] ? "" : [[$driver getInst] getName]}]
  set groups [dict create]
  foreach load $loads {
    if {[string match *dbBTerm* $load]} {
      continue
    }
    lassign [pin_position $load] load_x load_y
    set load_region [pin_region $load_x $load_y]
    dict incr region_pairs "$driver_region>$load_region"
    set column ""
    if {"$driver_region $load_region" in {{hub middle} {middle hub}}} {
      set column [upper_column [list $driver_name [[$load getInst] getName]] \
        [expr {$driver_region eq "middle" ? $driver_x : $load_x}]]
      dict incr mouth_choice [expr {$column eq "" ? "mouth" : "column$column"}]
    }
    set corners [waypoints $driver_region $load_region $load_x $driver_x $column]
    if {[llength $corners]} {
      dict lappend groups $corners "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  if {[dict size $groups]} {
    lappend routed_nets [list [$net getName] $groups]
  }
}

# The corner buffers are the channel repeater that scripts/station_spacing.tcl found best on every
# channel layer at SS (BUFx12f, doc/plan.rst, Pipeline stations). In top build 4 they were BUFx4,
# and 22 of the 37 pins over the slew limit at sign-off hung on them, each at the end of 175 to
# 200 um of channel wire; repair_design now also puts a repeater on every wire longer than the
# measured spacing (settings.tcl).
set waypoint_buffer BUFx12f_ASAP7_75t_L
set waypoint_count 0
foreach entry $routed_nets {
  lassign $entry net_name groups
  dict for {corners pins} $groups {
    foreach corner [lreverse $corners] {
      set first [lindex $pins 0]
      insert_buffer -buffer_cell $waypoint_buffer -load_pins $pins -location $corner \
        -buffer_name top_waypoint_[incr waypoint_count]
      # The new buffer's name may carry a suffix, so it is found as the driver of its first load.
      set iterm [$block findITerm $first]
      set buffer [net_driver [$iterm getNet]]
      set pins [list [$buffer getName]/A]
    }
  }
}
puts "place: loads by driver and load region: $region_pairs"
puts "place: loads between the hub and the middle channel by way: $mouth_choice"
puts "place: $waypoint_count corner buffers on [llength $routed_nets] nets between the channels"


# Repair and legalize
# Repair keeps every buffer, since removing one would also take out a corner buffer.
estimate_parasitics -placement
repair_design_all_modes free
repair_timing -setup -setup_margin 0 -max_passes 5 -skip_buffer_removal
detailed_placement -max_displacement $top_place_displacement

# Repair again after legalization
# The upper lanes' scan outputs cross a lower lane to their pins on M7, with no room for a buffer
# on the way. The first round left them 76 ps short of the port budget, and a second round with
# more passes gained 17 ps on them.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 20 -skip_buffer_removal
detailed_placement -max_displacement $top_place_displacement

# Lift the column blockages
# The columns' own taps stand inside the blockages, and check_placement counts them as outside
# their rows while the blockages remain.
foreach blockage [concat $column_blockages [list $mouth_blockage]] {
  odb::dbBlockage_destroy $blockage
}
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
puts $out [format "scan_chain_lengths %s" [join $lengths ,]]
puts $out [format "worst_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "total_negative_slack_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $out
puts "place: [join [split [string trim [exec cat $report]] \n] {, }]"

write_db $top_build/placed.odb
write_verilog $top_build/placed.v
write_def $top_build/placed.def
puts "place: wrote $top_build/placed.odb"
