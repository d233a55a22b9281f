# Top clock tree

set top_corners {ss ff}
source flow/top/settings.tcl
read_db $top_build/placed.odb
source $top_build/floorplan_geometry.tcl
source $platform_dir/setRC.tcl
set_dont_use $top_dont_use
read_top_sdc
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock M4-[lindex $signal_layers end]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $top_build/reports

proc progress {message} {
  puts "cts [clock format [clock seconds] -format %H:%M:%S] $message"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Read the lane's clock insertion
# The lane's views give the mean clock arrival of its registers from its clock pin, one file for
# each corner. The view's own clock tree path arcs give only the earliest and the latest sink,
# macros included, and their midpoint lay 26 ps before the registers' mean at SS.
proc lane_insertion {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp -line {^mean_arrival_ps\s+([-0-9.]+)\s*$} $text -> delay]} {
    error "no mean_arrival_ps in $path"
  }
  return $delay
}

set insertion {}
foreach {corner variable} {ss TOP_LANE_CLOCK_SLOW ff TOP_LANE_CLOCK_FAST} {
  dict set insertion $corner [lane_insertion $::env($variable)]
}
progress [format "lane clock insertion %.1f ps at ss, %.1f ps at ff" [dict get $insertion ss] [dict get $insertion ff]]

# Find the channels
# The bottom channel runs below the lower arm's lanes, the middle channel between the two arms,
# and the column channel left of the hub joins them.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set lanes {}
set lower_top 0
set upper_bottom $die_height
set column_left 0
foreach entry [lane_instances] {
  lassign $entry index inst
  set box [$inst getBBox]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set arm [expr {[microns [$box yMin]] < $notch_y ? "lower" : "upper"}]
  lappend lanes [list $index $inst [microns $pin_x] [microns $pin_y] $arm]
  if {$arm eq "lower"} {
    set lower_top [expr {max($lower_top, [microns [$box yMax]])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [microns [$box yMin]])}]
  }
  if {[microns [$box xMax]] <= $hub_x} {
    set column_left [expr {max($column_left, [microns [$box xMax]])}]
  }
}
set core_bottom [microns [[$block getCoreArea] yMin]]
set bottom_y [expr {($core_bottom + $lower_y) / 2}]
set middle_y [expr {($lower_top + $upper_bottom) / 2}]
set column_x [expr {($column_left + $hub_x) / 2}]
progress [format "channels: bottom at y = %.2f, middle at y = %.2f, column at x = %.2f um" $bottom_y $middle_y $column_x]

# Lay out the trunk
# Each branch is a path of corners. A buffer stands at each lane's clock pin on the branch's last
# leg, and others split the legs so that no segment is longer than the trunk step.
proc branch_nodes {corners stops step} {
  set legs {}
  set total 0.0
  set points {}
  for {set i 0} {$i + 3 < [llength $corners]} {incr i 2} {
    lassign [lrange $corners $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $total $length $x0 $y0 $x1 $y1]
    set total [expr {$total + $length}]
  }
  lassign [lindex $legs end] last_start last_length x0 y0 x1 y1
  set marks {}
  foreach stop $stops {
    lappend marks [expr {$last_start + abs($stop - $x0)}]
  }
  lappend marks $total
  set marks [lsort -real -unique $marks]
  set positions {}
  set previous 0.0
  foreach mark $marks {
    set parts [expr {max(1, int(ceil(($mark - $previous) / $step - 1e-6)))}]
    for {set k 1} {$k <= $parts} {incr k} {
      lappend positions [expr {$previous + ($mark - $previous) * $k / $parts}]
    }
    set previous $mark
  }
  foreach position $positions {
    foreach leg $legs {
      lassign $leg start length x0 y0 x1 y1
      if {$position <= $start + $length + 1e-6} {
        set fraction [expr {$length > 0 ? ($position - $start) / $length : 0}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        break
      }
    }
  }
  return $points
}

# Find the hub's registers
# The registers in the hub's slot hang on a branch of their own, which ends at their middle, so
# that the delay that balances them is shared.
set hub_box [list $hub_x $lower_y [expr {$hub_x + $lane_width}] $lower_top]
proc in_hub {x y} {
  lassign $::hub_box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
set hub_xs {}
set hub_ys {}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {![[[$iterm getInst] getMaster] isBlock] && [in_hub [microns $x] [microns $y]]} {
    lappend hub_xs [microns $x]
    lappend hub_ys [microns $y]
  }
}
set hub_center_x [expr {[tcl::mathop::+ {*}$hub_xs] / [llength $hub_xs]}]
set hub_center_y [expr {[tcl::mathop::+ {*}$hub_ys] / [llength $hub_ys]}]
progress [format "%d registers in the hub, centred at (%.1f, %.1f)" [llength $hub_xs] $hub_center_x $hub_center_y]

set lower_west {}
set lower_east {}
set upper {}
foreach lane $lanes {
  lassign $lane index inst pin_x pin_y arm
  if {$arm eq "upper"} {
    lappend upper $pin_x
  } elseif {$pin_x < $root_x} {
    lappend lower_west $pin_x
  } else {
    lappend lower_east $pin_x
  }
}
set branches [list \
  west [list $root_x $bottom_y [tcl::mathfunc::min {*}$lower_west] $bottom_y] $lower_west \
  east [list $root_x $bottom_y [tcl::mathfunc::max {*}$lower_east] $bottom_y] $lower_east \
  north [list $root_x $bottom_y $column_x $bottom_y $column_x $middle_y [tcl::mathfunc::min {*}$upper] $middle_y] $upper \
  hub [list $root_x $bottom_y $hub_center_x $bottom_y $hub_center_x $hub_center_y] {}]

# Place the trunk buffers
# Node 0 is the root buffer at the clock port. Each node drives the next one on its branch.
proc add_buffer {name master x y input output} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

set nodes [list [list 0 $root_x $bottom_y [add_clock_net clk_trunk_0] ""]]
add_buffer clk_trunk_buffer_0 $top_clock_trunk_buffer $root_x $bottom_y $clock_net [lindex $nodes 0 3]
foreach {branch corners stops} $branches {
  set parent 0
  set first [llength $nodes]
  foreach point [branch_nodes $corners $stops $top_clock_trunk_step] {
    lassign $point x y
    set index [llength $nodes]
    set net [add_clock_net clk_trunk_$index]
    add_buffer clk_trunk_buffer_$index $top_clock_trunk_buffer $x $y [lindex $nodes $parent 3] $net
    lappend nodes [list $index $x $y $net $parent]
    set parent $index
  }
  dict set branch_members $branch [lrange $nodes $first end]
  progress [format "trunk branch %s: %d buffers, last at (%.1f, %.1f)" $branch \
    [expr {[llength $nodes] - $first}] $x $y]
}
set hub_node [lindex [dict get $branch_members hub] end]

# Registers outside the hub hang on the nearest node of the other branches.
proc nearest_node {x y} {
  if {[in_hub $x $y]} {
    return $::hub_node
  }
  set best ""
  set best_distance ""
  foreach node $::nodes {
    lassign $node index node_x node_y net
    if {$node in [dict get $::branch_members hub]} {
      continue
    }
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Hang each lane on a tap of its own
# The tap stands in the channel just below the lane's clock pin.
set groups {}
foreach lane $lanes {
  lassign $lane index inst pin_x pin_y arm
  set node [nearest_node $pin_x $pin_y]
  set net [add_clock_net clk_lane$index]
  set iterm [$inst findITerm clk]
  $iterm disconnect
  $iterm connect $net
  set tap [add_buffer clk_lane_tap_$index $top_clock_tap_buffer $pin_x [expr {$pin_y - 1.5}] [lindex $node 3] $net]
  dict set groups lane$index [list lane $tap [list [$inst getName]/clk] [lindex $node 0]]
}

# Sort the top's registers onto taps
# Clock gates get taps apart from the free registers at the same node, because their registers
# come a gate and a subtree later.
set members {}
set gated_nets {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match clk_trunk_buffer_* [$inst getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set node [nearest_node [microns $x] [microns $y]]
  if {[string match ICG* [$master getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    lappend gated_nets [$gated_net getName]
    set pins {}
    foreach gated_iterm [$gated_net getITerms] {
      if {[$gated_iterm isInputSignal]} {
        lappend pins [[$gated_iterm getInst] getName]/[[$gated_iterm getMTerm] getName]
      }
    }
    dict lappend members "[lindex $node 0] gated" [list $iterm $pins]
  } else {
    dict lappend members "[lindex $node 0] free" [list $iterm [list [$inst getName]/[[$iterm getMTerm] getName]]]
  }
}

# Place a buffer at the middle of each group and move its registers onto it
set tap_nets {}
set tap_index 0
dict for {key entries} $members {
  lassign $key node_index kind
  set node [lindex $nodes $node_index]
  set net [add_clock_net clk_tap_$tap_index]
  set xs {}
  set ys {}
  set pins {}
  foreach entry $entries {
    lassign $entry iterm sink_pins
    lassign [$iterm getAvgXY] found x y
    lappend xs [microns $x]
    lappend ys [microns $y]
    lappend pins {*}$sink_pins
    $iterm disconnect
    $iterm connect $net
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set tap [add_buffer clk_tap_buffer_$tap_index $top_clock_tap_buffer $x $y [lindex $node 3] $net]
  dict set groups tap$tap_index [list $kind $tap $pins $node_index]
  lappend tap_nets [$net getName]
  progress [format "tap %d on trunk node %d: %d %s sinks around (%.1f, %.1f)" $tap_index $node_index \
    [llength $entries] $kind $x $y]
  incr tap_index
}
if {[llength [$clock_net getITerms]] != 1} {
  error "[expr {[llength [$clock_net getITerms]] - 1}] sinks are left on the clock port's net"
}

# Build the leaf trees
# Only the taps' nets and the clock gates' outputs are listed, so the trunk keeps its buffers.
progress "building leaf trees under [llength $tap_nets] taps and [llength $gated_nets] clock gates"
set_wire_rc -clock -layer $top_clock_layer
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets]] -root_buf $top_clock_root_buffer \
  -buf_list $top_clock_buffers -sink_clustering_enable -sink_clustering_size $top_clock_cluster_size \
  -sink_clustering_max_diameter $top_clock_cluster_diameter -repair_clock_nets

# Give registers on inner tree nets a leaf buffer
# The tree builder can hang a register straight on a net that also drives the next level's
# buffers. Such a net can run across a whole tap's area, and one register on it saw 105 ps of
# clock slew at TT. A buffer beside the register gives it a short net of its own. The builder's
# dummy loads, buffers with nothing on their output, sit on leaf nets and don't count.
set leaf_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $clock_net} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        incr buffers
      }
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {!$buffers} {
    continue
  }
  foreach iterm $registers {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell [lindex $top_clock_buffers 0] -load_pins [list [$inst getName]/CLK] \
      -location [list [microns $x] [microns $y]] -buffer_name clk_leaf_ -net_name clk_leaf_net_
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    incr leaf_count
  }
}
progress "gave $leaf_count registers on inner tree nets a leaf buffer"

set_propagated_clock [all_clocks]
detailed_placement -max_displacement $top_place_displacement
estimate_parasitics -placement

# Measure each group's clock arrival at the slow corner
# A lane's registers come its insertion after its clock pin.
proc group_arrival {group} {
  lassign $group kind tap pins
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  set arrival [expr {$total / [llength $pins]}]
  if {$kind eq "lane"} {
    set arrival [expr {$arrival + [dict get $::insertion ss]}]
  }
  return $arrival
}

# Balance the groups
# Every group is brought up to the latest one by delay buffers. What all groups below a trunk node
# need goes in front of that node's buffer, so that it is shared, and only the rest in front of
# each tap. The first pass assumes the delay buffer's delay; later passes use what was measured.
# A tap's rest is rounded to whole buffers, so the groups end within half a buffer's delay.
# Name the new nets apart from the new buffers
# insert_buffer numbers buffers and nets from counters of their own, so with one prefix a buffer
# and a net can share a name, which a netlist reader takes for a redeclaration.
proc add_delay {inst count} {
  global block top_clock_delay_buffer
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $top_clock_delay_buffer -load_pins [list [$inst getName]/A] \
      -location [list [microns $x] [microns $y]] -buffer_name clk_delay_ -net_name clk_delay_net_
    [$input getNet] setSigType CLOCK
  }
}

proc path_nodes {index} {
  set path {}
  while {$index ne ""} {
    lappend path $index
    set index [lindex $::nodes $index 4]
  }
  return $path
}

set step_delay 25.0
set delay_count 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set arrivals {}
  dict for {name group} $groups {
    dict set arrivals $name [group_arrival $group]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  if {$pass == 1} {
    dict for {name arrival} $arrivals {
      progress [format "arrival before balancing, %s: %.1f ps" $name $arrival]
    }
  }

  # Find what each trunk node's groups all need
  set shared {}
  dict for {name group} $groups {
    set deficit [expr {$target - [dict get $arrivals $name]}]
    foreach index [path_nodes [lindex $group 3]] {
      if {![dict exists $shared $index] || $deficit < [dict get $shared $index]} {
        dict set shared $index $deficit
      }
    }
  }

  # Add the delay at the nodes, then at the taps
  # Nodes come after their parents in the list, so what a parent holds is known.
  set added {}
  set held {}
  foreach node $nodes {
    lassign $node index x y net parent
    if {$parent eq "" || ![dict exists $shared $index]} {
      dict set held $index 0.0
      continue
    }
    set count [expr {int(floor(([dict get $shared $index] - [dict get $held $parent]) / $step_delay))}]
    dict set held $index [expr {[dict get $held $parent] + max(0, $count) * $step_delay}]
    if {$count > 0} {
      add_delay [$block findInst clk_trunk_buffer_$index] $count
      dict set added node$index $count
    }
  }
  dict for {name group} $groups {
    lassign $group kind tap pins index
    set rest [expr {$target - [dict get $arrivals $name] - [dict get $held $index]}]
    set count [expr {$rest > $top_clock_tolerance ? round($rest / $step_delay) : 0}]
    if {$count > 0} {
      add_delay $tap $count
      dict set added $name $count
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $added]]
  incr delay_count $count
  progress [format "balance pass %d: target %.1f ps, spread %.1f ps, %d delay buffers added" \
    $pass $target [expr {$target - [tcl::mathfunc::min {*}[dict values $arrivals]]}] $count]
  if {!$count} {
    break
  }
  detailed_placement -max_displacement $top_place_displacement
  estimate_parasitics -placement

  # Measure the delay of one buffer
  set measured {}
  dict for {name group} $groups {
    set count 0
    foreach index [path_nodes [lindex $group 3]] {
      if {[dict exists $added node$index]} {
        incr count [dict get $added node$index]
      }
    }
    if {[dict exists $added $name]} {
      incr count [dict get $added $name]
    }
    if {$count} {
      lappend measured [expr {([group_arrival $group] - [dict get $arrivals $name]) / $count}]
    }
  }
  if {[llength $measured]} {
    set step_delay [expr {max(5.0, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
  }
}
progress "$delay_count delay buffers balance the groups"

# Time the built tree
# Reading the constraints again with the tree built moves the port delays to the mean arrival at
# the registers.
set ::clock_tree_built 1
estimate_parasitics -placement
read_top_sdc
estimate_parasitics -placement
progress [format "after the tree: setup at ss %.1f ps, hold at ff %.1f ps, hold at ss %.1f ps" \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min] [sta::worst_slack -corner ss -min]]

# Repair slew and load on the tree's new loads and on the moved cells
# The same target and repeater spacing as at placement (settings.tcl).
progress "repairing slew and load"
repair_design_all_modes
estimate_parasitics -placement

# Repair setup with scan_en held at 0
# scan_en is constant in every mode, so the paths from it to the scan flops' enables are never
# timed, and repairing them at the core clock only spends buffers.
progress "repairing setup"
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -skip_buffer_removal

# Repair hold at both corners with scan_en free, so that shift paths are repaired too
progress "repairing hold"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $top_hold_margin -repair_tns 100
detailed_placement -max_displacement $top_place_displacement
check_placement
global_connect

# Report the clock arrivals
estimate_parasitics -placement
set report [open $top_build/reports/cts_clock.txt w]
puts $report "# Clock arrival in ps after the tree, written by flow/top/cts.tcl"
puts $report "# late arrival at ss, early arrival at ff; a lane's registers add its insertion"
puts $report [format "%-24s %8s %8s %8s %8s %8s %8s" group min_ss mean_ss max_ss min_ff mean_ff max_ff]
set all_pins {}
dict for {name group} $groups {
  lassign $group kind tap pins
  set ss {}
  set ff {}
  foreach pin $pins {
    lappend ss [get_property [get_pins $pin] arrival_max_rise]
    lappend ff [get_property [get_pins $pin] arrival_min_rise]
  }
  if {$kind eq "lane"} {
    set label "$name pin"
  } else {
    set label "$name $kind ([llength $pins])"
    lappend all_pins {*}$pins
  }
  puts $report [format "%-24s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label \
    [tcl::mathfunc::min {*}$ss] [expr {[tcl::mathop::+ {*}$ss] / [llength $ss]}] [tcl::mathfunc::max {*}$ss] \
    [tcl::mathfunc::min {*}$ff] [expr {[tcl::mathop::+ {*}$ff] / [llength $ff]}] [tcl::mathfunc::max {*}$ff]]
}
set ss {}
set ff {}
foreach pin $all_pins {
  lappend ss [get_property [get_pins $pin] arrival_max_rise]
  lappend ff [get_property [get_pins $pin] arrival_min_rise]
}
puts $report [format "%-24s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" "top registers ([llength $all_pins])" \
  [tcl::mathfunc::min {*}$ss] [expr {[tcl::mathop::+ {*}$ss] / [llength $ss]}] [tcl::mathfunc::max {*}$ss] \
  [tcl::mathfunc::min {*}$ff] [expr {[tcl::mathop::+ {*}$ff] / [llength $ff]}] [tcl::mathfunc::max {*}$ff]]
puts $report [format "lane insertion %.1f ps at ss, %.1f ps at ff" [dict get $insertion ss] [dict get $insertion ff]]
puts $report [format "hold with scan_en free: %.1f ps at ff, %.1f ps at ss" \
  [sta::worst_slack -corner ff -min] [sta::worst_slack -corner ss -min]]
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > $top_build/reports/cts_hold.rpt
set_case_analysis 0 [get_ports scan_en]
puts $report [format "setup with scan_en at 0: %.1f ps at ss, total %.1f ps" \
  [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max]]
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $top_build/reports/cts_setup.rpt
close $report
puts [exec cat $top_build/reports/cts_clock.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_build/reports/cts_drv.rpt

# Save
write_db $top_build/cts.odb.part
file rename -force $top_build/cts.odb.part $top_build/cts.odb
progress "wrote $top_build/cts.odb"
