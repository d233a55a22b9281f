# Top hold buffers on the routed database

# Hold paths that the swaps could not lift get delay cells in front of their endpoints, in room
# taken from the fill next to the endpoint, and only the nets that changed are routed again. The
# fill elsewhere stays where it is: an earlier ECO that took out all the fill and placed it again
# moved decap cells, and so M1 shapes, all over the top, and its routing did not converge.
set hold_cell HB1xp67_ASAP7_75t_R
set hold_cells_per_endpoint 5
set fill_pattern {^(FILLER|DECAP)}

# Hold floors at FF
# An endpoint inside the top is lifted to the threshold voltage ECO's floor (flow/top/vt.tcl). A
# lane's input pin is lifted further: flat timing of top sign-off run 9 with lane sign-off run 10
# read hold 5 to 9 ps worse at the lane chains' first flops than the top's sign-off read at the
# lane pins in front of them (-30.4 against -21.7 ps), and failed three of lane 2's BIST command
# registers (-2.4 ps at most) behind pins that the top passes. The lane's timing view counts hold
# at its pins from the lane's own clock tree, so the top keeps a margin there for what the view
# leaves out.
set hold_floor_top $vt_hold_floor
set hold_floor_lane_pin 12
# A delay cell is added only while the endpoint keeps this much setup slack at SS
set hold_setup_reserve 30

# List the fill cells of each row
proc fill_by_row {block pattern} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}

# Place a cell on a run of fill cells near a point, taking the run out
proc place_in_fill {inst x y} {
  global fill_rows
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row_y [dict keys $fill_rows] {
    if {abs($row_y - $y) > 20000} {
      continue
    }
    set cells [lsort -integer -index 0 [dict get $fill_rows $row_y]]
    set start 0
    while {$start < [llength $cells]} {
      set run_x [lindex $cells $start 0]
      set end $start
      set run_end [lindex $cells $start 1]
      while {$run_end - $run_x < $width && $end + 1 < [llength $cells] && [lindex $cells [expr {$end + 1}] 0] == $run_end} {
        incr end
        set run_end [lindex $cells $end 1]
      }
      if {$run_end - $run_x >= $width} {
        set distance [expr {abs($run_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row_y $start $end]
        }
      }
      incr start
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best distance row_y start end
  set cells [lsort -integer -index 0 [dict get $fill_rows $row_y]]
  set taken [lrange $cells $start $end]
  set orient [[lindex $taken 0 2] getOrient]
  set run_x [lindex $taken 0 0]
  foreach cell $taken {
    odb::dbInst_destroy [lindex $cell 2]
  }
  dict set fill_rows $row_y [concat [lrange $cells 0 [expr {$start - 1}]] [lrange $cells [expr {$end + 1}] end]]
  $inst setOrient $orient
  $inst setLocation $run_x $row_y
  $inst setPlacementStatus PLACED
  return 1
}

# Find the endpoints under their floor at ff and at ss
# Inside the top, endpoints under 0 ps; at a lane's input pin, endpoints under the lane pin floor.
# Both corners are searched. Top build 6, on lane build 10's views, came out of this stage with hold
# at +0.1 ps at FF and -19.8 ps at SS: the scan stitch from g_link[1].u_return_pipe.out_data[3] to
# out_data[7] crosses from one clock tap's tree to another's, 93 ps later at SS, and the search at
# FF alone did not see it. slack_min, which decides how many cells an endpoint gets, is the worst
# over both corners.
proc is_lane_pin {pin} {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if {$iterm eq "NULL" || $iterm eq ""} {
    return 0
  }
  return [[[$iterm getInst] getMaster] isBlock]
}
unset_case_analysis [get_ports scan_en]
set paths {}
set lane_pins 0
set endpoints {}
foreach scene {ff ss} {
  foreach path [copy_paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $hold_floor_lane_pin]] {
    set endpoint [lindex $path 0]
    if {![dict exists $endpoints [get_full_name $endpoint]]} {
      dict set endpoints [get_full_name $endpoint] $endpoint
    }
  }
}
foreach endpoint [dict values $endpoints] {
  if {[is_lane_pin $endpoint]} {
    lappend paths [list $endpoint $hold_floor_lane_pin]
    incr lane_pins
  } elseif {[get_property $endpoint slack_min] < 0} {
    lappend paths [list $endpoint $hold_floor_top]
  }
}
progress "hold buffers: [llength $paths] endpoints at ff or ss, $lane_pins of them lane pins under\
  $hold_floor_lane_pin ps, the others under 0 ps"
set changed_nets {}
set added 0
if {[llength $paths]} {
  set fill_rows [fill_by_row $block $fill_pattern]
  global_route -start_incremental
  foreach path $paths {
    lassign $path endpoint floor
    set name [get_full_name $endpoint]
    for {set count 0} {$count < $hold_cells_per_endpoint && [get_property $endpoint slack_min] < $floor} {incr count} {
      if {[get_property $endpoint slack_max] < $hold_setup_reserve} {
        progress [format "hold buffers:   %s left at %.1f ps of hold: setup at ss %.1f ps" $name \
          [get_property $endpoint slack_min] [get_property $endpoint slack_max]]
        break
      }
      lassign [sta::sta_to_db_pin $endpoint] iterm bterm
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "no instance pin for $name"
      }
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set before [get_property $endpoint slack_min]

      # Put the delay cell between the net and the endpoint
      # The cell is made in the database, since the resizer's insert_buffer refuses the kit's
      # delay cells, which the flow keeps out of its own repairs.
      set buffer_name hold_eco_[incr added]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_cell] $buffer_name]
      if {![place_in_fill $buffer $x $y]} {
        error "no fill within 20 um of $name for $buffer_name"
      }
      set new_net [odb::dbNet_create $block ${buffer_name}_net]
      $iterm disconnect
      $iterm connect $new_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      lappend changed_nets $net $new_net
      progress [format "hold buffers:   %s before %s: %.1f to %.1f ps at the worse corner" $buffer_name $name $before \
        [get_property $endpoint slack_min]]
    }
  }
  progress [format "hold buffers: %d inserted, hold at ff %.1f ps, setup at ss %.1f ps" $added \
    [sta::worst_slack -corner ff -min] [sta::worst_slack -corner ss -max]]

  # Fill what the new cells left of each run
  filler_placement [list FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R]
  check_placement

  # Route the whole top again on its guides
  # The router goes over the whole top even when only the changed nets lack wires. Started on the
  # routed wires, it kept 343 spacing markers between the clock nets' non-default rule and the
  # rails after 20 passes, and sign-off's routing check found width, end-of-line and corner markers
  # around the collector's clock gates, none of which the route stage left. So every wire is taken
  # off and the guides stay, as the route stage starts.
  foreach net [lsort -unique $changed_nets] {
    unroute $net
  }
  global_route -end_incremental -allow_congestion
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      unroute $net
      incr unrouted
    }
  }
  progress "hold buffers: took the wires off $unrouted more nets, guides kept"
  for {set attempt 1} {1} {incr attempt} {
    progress "hold buffers: detailed routing of the whole top, attempt $attempt"
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $top_build/reports/eco_drc.rpt -droute_end_iter $top_route_iterations -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [lmap {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {set pin}]
    if {$attempt == 4 || ![llength $pins]} {
      error "hold buffers: detailed routing: $message"
    }
    foreach pin [lsort -unique $pins] {
      unroute [[$block findITerm $pin] getNet]
    }
  }
  set violations [detailed_route_num_drvs]
  progress "hold buffers: detailed routing left $violations violations"
  global_connect
}
set_case_analysis 0 [get_ports scan_en]
