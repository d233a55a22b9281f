# Lane clock tree

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] finish_settings.tcl]
open_lane_stage placed
set block [ord::get_db_block]
read_lane_constraints func
free_lane_modes

# Find the cell that drives a pin, through buffers and inverters
proc driving_cell {pin} {
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      return $cell
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  }
}

# Collect the macros and their wrapper flops
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set flops {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set cell [driving_cell $pin]
    if {$cell ne "" && [regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      foreach cell_pin [get_pins -of_objects $cell] {
        if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
          dict set flops [get_full_name $cell_pin] $cell_pin
        }
      }
    }
  }
  if {![dict size $flops]} {
    error "no wrapper flop drives the inputs of $name"
  }
  lappend macros [list $name [dict values $flops]]
}
progress "[llength $macros] macros with [tcl::mathop::+ {*}[lmap m $macros {llength [lindex $m 1]}]] wrapper flops"

# Take the macros off the clock net
# The tree builder would put them on a macro tree of their own and balance it to the flops; they
# are hung back on the register tree once it stands.
set clock_net ""
foreach macro $macros {
  set iterm [[$block findInst [lindex $macro 0]] findITerm clk]
  set clock_net [$iterm getNet]
  $iterm disconnect
}

# Build the register tree
progress "building the register clock tree"
set_wire_rc -clock -layer $lane_clock_layer
clock_tree_synthesis -root_buf $lane_clock_root_buffer -buf_list $lane_clock_buffers \
  -sink_clustering_enable -sink_clustering_size $lane_clock_cluster_size \
  -sink_clustering_max_diameter $lane_clock_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the early clock arrival at a set of pins, which is the fast corner's
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc mean_slow_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# List the taps of the free-running tree with their arrival and place
# The walk goes from the clock port through buffers only, so no tap lies behind a clock gate.
proc clock_taps {root} {
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set tap_net [$output getNet]
      if {$tap_net eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/Y]
      lassign [$inst getLocation] x y
      lappend taps [list [$tap_net getName] [get_property $pin arrival_min_rise] $x $y]
      lappend nets $tap_net
    }
  }
  return $taps
}

# Hang each macro on the tap that puts its clock pin the lead ahead of its wrapper flops
# The macros sit at the far edges of the lane, so each gets a branch of two buffers, one halfway
# from the tap and one at its clock pin. The lead is set at the fast corner, where the macros'
# hold binds; at the slow corner it is larger. The first choice assumes 30 ps through the branch,
# and later passes correct it by what was measured.
proc undo_branch {iterm buffers} {
  $iterm disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    foreach buffer_iterm [$buffer getITerms] {
      $buffer_iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set taps [clock_taps [[$block findBTerm clk] getNet]]
progress "[llength $taps] taps on the free-running tree"
set index 0
foreach macro $macros {
  lassign $macro name flops
  set flop_arrival [mean_arrival $flops]
  set target [expr {$flop_arrival - $lane_macro_clock_lead}]
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set branch_delay 30.0
  set tried {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set best ""
    set best_cost ""
    foreach tap $taps {
      lassign $tap tap_net tap_arrival x y
      if {$tap_net in $tried} {
        continue
      }
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set cost [expr {abs($tap_arrival + $branch_delay - $target) + 0.05 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $tap
        set best_cost $cost
      }
    }
    lassign $best tap_net tap_arrival tap_x tap_y
    lappend tried $tap_net

    # Build the branch
    $iterm connect [$block findNet $tap_net]
    estimate_parasitics -placement
    insert_buffer -buffer_cell $lane_macro_clock_buffer -load_pins [list $name/clk] \
      -location [list [expr {$pin_x / double($dbu) - 3.0}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name lane_macro_clock_${index}_pin
    set pin_buffer [driver_of [$iterm getNet]]
    [$iterm getNet] setSigType CLOCK
    estimate_parasitics -placement
    insert_buffer -buffer_cell $lane_macro_branch_buffer -load_pins [list [$pin_buffer getName]/A] \
      -location [list [expr {($pin_x + $tap_x) / 2.0 / $dbu}] [expr {($pin_y + $tap_y) / 2.0 / $dbu}]] \
      -buffer_name lane_macro_clock_${index}_mid
    set mid_buffer [driver_of [[$pin_buffer findITerm A] getNet]]
    [[$pin_buffer findITerm A] getNet] setSigType CLOCK
    estimate_parasitics -placement

    # Measure the lead
    set macro_arrival [get_property [get_pins $name/clk] arrival_min_rise]
    set lead [expr {$flop_arrival - $macro_arrival}]
    set slow_lead [expr {[mean_slow_arrival $flops] - [get_property [get_pins $name/clk] arrival_max_rise]}]
    progress [format "%s on %s (%.1f ps): clock %.1f ps, wrapper flops %.1f ps, lead %.1f ps at ff, %.1f ps at ss" \
      $name $tap_net $tap_arrival $macro_arrival $flop_arrival $lead $slow_lead]
    if {abs($lead - $lane_macro_clock_lead) <= $lane_macro_clock_tolerance || $pass == 3} {
      break
    }

    # Undo the branch and try again with the measured delay
    set branch_delay [expr {$macro_arrival - $tap_arrival}]
    undo_branch $iterm [list $pin_buffer $mid_buffer]
    estimate_parasitics -placement
  }
  if {abs($lead - $lane_macro_clock_lead) > 2 * $lane_macro_clock_tolerance} {
    error [format "%s: no tap gives a lead within %d ps of %d ps" $name [expr {2 * $lane_macro_clock_tolerance}] $lane_macro_clock_lead]
  }
  incr index
}

# Legalise the new buffers
detailed_placement
estimate_parasitics -placement

# Time the built tree
# Reading the constraints again with the tree built moves the port delays to the mean arrival at
# the registers.
set ::clock_tree_built 1
read_lane_constraints func
free_lane_modes
estimate_parasitics -placement
progress [format "after the tree: setup at ss %.1f ps, hold at ff %.1f ps" \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]

# Split the clock leaves whose registers lie far apart
# The tree builder clusters the registers behind each node_clock gate loosely. In lane build 5
# the leaves that failed sign-off's 60 ps clock slew limit at TT (85.5 ps in sign-off run 6) were
# such leaves, BUFx16f buffers with 8 to 11 registers spread over 76 to 105 um of half perimeter,
# though the estimate held them under 70 ps at SS; their routed wires make the edge slow. A leaf
# whose registers span more than lane_clock_leaf_span um gets a twin buffer on the same input net
# for the half of its registers beyond the median along its longer side, placed at their centre,
# and the halves are split again until each is within the span. The twin starts at the leaf's
# size, and the upsizing below sizes it for its half.
proc leaf_span {iterms} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no place for the clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {double($dx + $dy) / $dbu}] [expr {$dx >= $dy ? 0 : 1}]]
}

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

# Bring far leaf buffers to their registers
# The tree builder leaves a leaf buffer where its branch of the gated node_clock trees ends, up to
# 78 um from the registers it drives. In lane build 6 the two leaves still over the 60 ps clock
# slew limit at TT after the split (71.9 ps, sign-off run 7) had seven registers within 12 um of
# each other, 66 um from their BUFx12: the routed leaf wire, not the registers' spread, made the
# edge slow. A leaf buffer further than lane_clock_leaf_reach um from its registers' centre moves
# to that centre, so the long wire becomes its input net, which carries one pin, and the upsizing
# below sizes the driver of that net for it.
proc leaf_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [string match lane_macro_clock_* [$driver getName]] ||
      ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set sinks [leaf_sinks $net]
  if {![llength $sinks]} {
    continue
  }
  lassign [leaf_centre $sinks] centre_x centre_y
  lassign [[$driver findITerm Y] getAvgXY] - driver_x driver_y
  set reach [expr {(abs($driver_x - $centre_x) + abs($driver_y - $centre_y)) / double($dbu)}]
  if {$reach <= $lane_clock_leaf_reach} {
    continue
  }
  $driver setLocation $centre_x $centre_y
  $driver setPlacementStatus PLACED
  incr moved
  progress [format "moved %s %.0f um to the centre of its %d registers" [$driver getName] $reach [llength $sinks]]
}
progress "moved $moved leaf buffers to their registers"

set split_index 0
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend split_nets $net
  }
}
while {[llength $split_nets]} {
  set net [lindex $split_nets 0]
  set split_nets [lrange $split_nets 1 end]
  set driver [driver_of $net]
  if {$driver eq "" || [string match lane_macro_clock_* [$driver getName]] ||
      ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set sinks [leaf_sinks $net]
  if {[llength $sinks] < 2} {
    continue
  }
  lassign [leaf_span $sinks] span axis
  if {$span <= $lane_clock_leaf_span} {
    continue
  }
  set ordered [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] [expr {$axis + 1}]]}]]
  set far [lmap pair [lrange $ordered [expr {[llength $ordered] / 2}] end] {lindex $pair 0}]
  set input_net [[$driver findITerm A] getNet]
  set name lane_clock_split_$split_index
  incr split_index
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $input_net
  [$twin findITerm Y] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $twin setPlacementStatus PLACED
  progress [format "split %s (%d registers over %.0f um) with %s for %d of them" \
    [$net getName] [llength $sinks] $span $name [llength $far]]
  lappend split_nets $net $twin_net
}
progress "split clock leaves with $split_index new buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# Upsize the clock buffers whose sinks see a slow edge
# The tree builder sizes its leaf buffers for the estimated wire, and a few leaf nets came out
# over the 60 ps clock slew limit at TT after routing, so the leaves are held to a lower slew at
# SS here.
set clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
for {set pass 0} {$pass < 3} {incr pass} {
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [string match lane_macro_clock_* [$driver getName]]} {
      continue
    }
    set size [lsearch -exact $clock_buffer_sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_buffer_sizes] - 1} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > $lane_clock_leaf_slew} {
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */[lindex $clock_buffer_sizes [expr {$size + 1}]]] 0]
      incr upsized
    }
  }
  estimate_parasitics -placement
  progress "upsized $upsized clock buffers over $lane_clock_leaf_slew ps at ss"
  if {!$upsized} {
    break
  }
}
detailed_placement

# Open the hold buffer strips in front of the banks
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Repair setup, then hold at both corners
progress "repairing setup"
repair_timing -setup -setup_margin $lane_setup_margin -repair_tns 100 -skip_pin_swap
progress "repairing hold"
repair_timing -hold -hold_margin $lane_hold_margin -repair_tns 100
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
estimate_parasitics -placement
progress [format "after repair: setup at ss %.1f ps (total %.1f ps), hold at ff %.1f ps, hold at ss %.1f ps" \
  [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
  [sta::worst_slack -corner ff -min] [sta::worst_slack -corner ss -min]]
report_clock_skew -setup -corner ss
report_clock_skew -hold -corner ff

save_lane_stage cts
