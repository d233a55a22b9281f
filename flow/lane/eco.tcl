# Lane timing ECO on the routed database

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] finish_settings.tcl]
open_lane_stage route
set block [ord::get_db_block]
set_thread_count $::env(LANE_ROUTE_THREADS)
set ::clock_tree_built 1
read_lane_constraints func
free_lane_modes
file mkdir $lane_build/reports

proc report_slack {label} {
  set setup [sta::worst_slack -corner ss -max]
  set hold [sta::worst_slack -corner ff -min]
  progress [format "%s: setup at ss %.1f ps (total %.1f ps), hold at ff %.1f ps, hold at ss %.1f ps" $label \
    $setup [sta::total_negative_slack -corner ss -max] $hold [sta::worst_slack -corner ss -min]]
  return [list $setup $hold]
}

# Record each net's pins with their cells' masters and places
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }]]
  }
  return $pins
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Take the wires off a net, which the detailed router then routes again
proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Time the routed lane on its extracted wires
# Extraction drops the router's patches from the database in its session, so the SPEF comes
# from a session of its own (extract.tcl).
set eco $::env(LANE_ECO_REPAIR)
if {$eco ni {0 1 vt}} {
  error "LANE_ECO_REPAIR is $eco, not 0, 1 or vt"
}
set repair 0
if {$eco ne "0"} {
  foreach corner {ss ff} {
    read_spef -corner $corner $lane_build/route.spef
  }
  if {$eco eq "vt"} {
    # Setup from scan_en is timed here at the core clock only because the modes are freed.
    # Sign-off times it in shift mode at 100 MHz, so the swaps leave it out.
    set_false_path -setup -from [get_ports scan_en]
  }
  lassign [report_slack "routed, from route.spef"] setup hold
  set repair [expr {$eco eq "1" && ($setup < $lane_setup_margin || $hold < $lane_hold_margin)}]
}

# Find a cell's SLVT twin of the same size
# The L, R and SL cells of one size share their outline and pin layout, so a routed cell can
# change flavour without new wires. A twin whose outline or pins differ is refused.
proc master_outline {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    lappend pins [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] {*}[lsort $pins]]
}

proc slvt_twin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} name]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [master_outline $twin] ne [master_outline $master]} {
    return NULL
  }
  return $twin
}

# Record each cell's place and master, and each net's pins
proc cell_record {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
      [[$inst getMaster] getName]]
  }
  return $cells
}

proc net_record {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $nets
}

# Sum how far the hold paths at either corner fall below the margin
proc hold_shortfall {margin} {
  set total 0.0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set total [expr {$total + $margin - [get_property $path slack]}]
  }
  return $total
}

# Swap a cell to its twin, and undo the swap if it harms timing
# A swap must not lower the worst setup slack at SS below where it was or below the margin, and
# must not take any hold path further below the hold margin. The reason for an undone swap is
# returned.
proc try_swap {inst twin} {
  global vt_hold_margin vt_setup_margin vt_setup vt_hold
  set master [$inst getMaster]
  $inst swapMaster $twin
  set setup [sta::worst_slack -corner ss -max]
  set hold [hold_shortfall $vt_hold_margin]
  if {$setup < min($vt_setup, $vt_setup_margin) - 0.01} {
    $inst swapMaster $master
    return [format "worst setup would fall to %.1f ps" $setup]
  }
  if {$hold > $vt_hold + 0.01} {
    $inst swapMaster $master
    return [format "hold below %.1f ps would fall short by %.2f ps more" $vt_hold_margin [expr {$hold - $vt_hold}]]
  }
  set vt_setup $setup
  set vt_hold $hold
  return ""
}

# Follow a clock pin back through the tree to the clock port
proc clock_cells {pin} {
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return $cells
    }
    set cell [get_cells -of_objects $driver]
    lappend cells [sta::sta_to_db_inst $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] > 1} {
      set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    }
    if {[llength $pin] != 1} {
      return $cells
    }
  }
}

# List the cells of a setup path that may change flavour
# The data cells come first, the slowest first, then the capturing register. The launching
# branch of the clock tree follows from its leaf upwards, because an earlier launch gains as
# much as a faster gate and a leaf moves the fewest other registers. The part of the tree that
# the capture shares is left alone, since it moves both edges.
proc setup_candidates {start end capture_clock points} {
  set launch {}
  set previous 0.0
  if {![get_property $start is_port]} {
    set clock [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
    if {[llength $clock] == 1} {
      set launch [clock_cells $clock]
      set previous [get_property $clock arrival_max_rise]
    }
  }
  set data {}
  foreach point $points {
    lassign $point pin arrival
    if {[get_property $pin direction] eq "output"} {
      lappend data [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  set cells [lmap item [lsort -real -decreasing -index 1 $data] {lindex $item 0}]
  if {![get_property $end is_port]} {
    lappend cells [sta::sta_to_db_inst [get_cells -of_objects $end]]
  }
  set capture [clock_cells $capture_clock]
  foreach inst $launch {
    if {$inst ni $capture} {
      lappend cells $inst
    }
  }
  return $cells
}

# Find the pins over a slew limit at one corner
proc slew_violators {corner} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -scenes $corner -max_count 100000
  set report [utl::redirectStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins [sta::find_pin $name]
    }
  }
  return $pins
}

proc pin_slew {pin corner} {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [sta::find_scenes $corner] max 0 3])}]
    }
  }
  return $slew
}

proc driver_of {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return NULL
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# Swap threshold voltage on the routed lane
# Every cell keeps its size, place and pins, so the routing stands as it is.
if {$eco eq "vt"} {
  # route.spef gives sign-off's setup slack to 0.1 ps, so the setup margin is a few ps and not
  # the margin for estimated wires. The routed lane can already hold paths below lane_hold_margin,
  # so no swap may take a hold path below the lower of that margin and the worst hold slack.
  set vt_setup_margin 3
  set vt_hold_margin [expr {min($lane_hold_margin, [sta::worst_slack -min])}]
  set cells_before [cell_record $block]
  set nets_before [net_record $block]
  lassign [slvt_share $block] slvt cells
  progress [format "SLVT share before the swaps %.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]
  set vt_setup [sta::worst_slack -corner ss -max]
  set vt_hold [hold_shortfall $vt_hold_margin]
  progress [format "hold floor for the swaps %.1f ps, hold paths below it fall short by %.1f ps in all" \
    $vt_hold_margin $vt_hold]

  # Swap cells on the failing setup paths
  set tried [dict create]
  for {set pass 1} {$pass <= 10} {incr pass} {
    # Copy the paths out first, because a later timing query frees them
    set paths {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $vt_setup_margin] {
      set points [lmap point [get_property $path points] {
        list [get_property $point pin] [get_property $point arrival]
      }]
      lappend paths [list [get_property $path startpoint] [get_property $path endpoint] \
        [get_property $path endpoint_clock_pin] $points]
    }
    set failing [lmap path $paths {
      list [lindex $path 1] [setup_candidates {*}$path]
    }]
    progress [format "setup pass %d: %d endpoints below %g ps, worst %.1f ps" $pass [llength $failing] \
      $vt_setup_margin $vt_setup]
    set gained 0
    foreach item $failing {
      lassign $item endpoint candidates
      foreach inst $candidates {
        set slack [get_property $endpoint slack_max]
        if {$slack >= $vt_setup_margin} {
          break
        }
        if {[dict exists $tried $inst]} {
          continue
        }
        dict set tried $inst 1
        set twin [slvt_twin $inst]
        if {$twin eq "NULL"} {
          continue
        }
        set master [[$inst getMaster] getName]
        set refusal [try_swap $inst $twin]
        if {$refusal ne ""} {
          progress "  [$inst getName] $master kept for [get_full_name $endpoint]: $refusal"
          continue
        }
        set gain [expr {[get_property $endpoint slack_max] - $slack}]
        if {$gain < 0.1} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          set vt_setup [sta::worst_slack -corner ss -max]
          set vt_hold [hold_shortfall $vt_hold_margin]
          progress [format "  %s %s kept for %s: it gains %.1f ps" [$inst getName] $master [get_full_name $endpoint] $gain]
          continue
        }
        incr gained
        progress [format "  %s %s to SL: %s %+.1f ps, worst setup %.1f ps" [$inst getName] $master \
          [get_full_name $endpoint] $gain $vt_setup]
      }
    }
    if {!$gained || $vt_setup >= $vt_setup_margin} {
      break
    }
  }
  report_slack "after the setup swaps"

  # Swap the drivers of nets over their slew limit
  # Sign-off holds clock pins to 60 ps at TT, and its fast corner gives the same pins within a
  # picosecond, so the clock pins are judged at FF here. Other pins are held to the Liberty limit
  # at both corners.
  set clock_slew_limit 60
  set loads [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    if {[pin_slew $pin ff] > $clock_slew_limit} {
      dict lappend loads [driver_of $pin] [list $pin ff]
    }
  }
  foreach corner {ss ff} {
    foreach pin [slew_violators $corner] {
      dict lappend loads [driver_of $pin] [list $pin $corner]
    }
  }
  dict for {inst pins} $loads {
    if {$inst eq "NULL"} {
      continue
    }
    set worst {}
    foreach item $pins {
      lassign $item pin corner
      if {![llength $worst] || [pin_slew $pin $corner] > [pin_slew {*}$worst]} {
        set worst $item
      }
    }
    set before [pin_slew {*}$worst]
    set master [[$inst getMaster] getName]
    set twin [slvt_twin $inst]
    if {$twin eq "NULL"} {
      set result "kept, no twin"
    } else {
      set result [try_swap $inst $twin]
      if {$result eq ""} {
        set result "to SL"
      } else {
        set result "kept, $result"
      }
    }
    progress [format "  %s %s %s: %d pins over, worst %s %.1f ps at %s, then %.1f ps" [$inst getName] $master $result \
      [llength $pins] [get_full_name [lindex $worst 0]] $before [lindex $worst 1] [pin_slew {*}$worst]]
  }

  # Check that only flavours changed
  set faults {}
  set changed 0
  set db [ord::get_db]
  set cells_after [cell_record $block]
  if {[lsort [dict keys $cells_after]] ne [lsort [dict keys $cells_before]]} {
    lappend faults "the cells differ"
  }
  dict for {name record} $cells_before {
    if {![dict exists $cells_after $name]} {
      continue
    }
    set after [dict get $cells_after $name]
    if {[lrange $after 0 end-1] ne [lrange $record 0 end-1]} {
      lappend faults "$name moved"
    }
    set old [lindex $record end]
    set new [lindex $after end]
    if {$old eq $new} {
      continue
    }
    incr changed
    if {![string match *_SL $new] || [regsub {_(L|R)$} $old {}] ne [regsub {_SL$} $new {}] ||
        [master_outline [$db findMaster $old]] ne [master_outline [$db findMaster $new]]} {
      lappend faults "$name changed footprint from $old to $new"
    }
  }
  set nets_after [net_record $block]
  if {$nets_after ne $nets_before} {
    lappend faults "net pins changed"
  }
  foreach fault [lrange $faults 0 19] {
    puts "swap check: $fault"
  }
  if {[llength $faults]} {
    error "threshold voltage swap changed more than flavours ([llength $faults] faults)"
  }
  lassign [slvt_share $block] slvt cells
  progress [format "swapped %d cells to SLVT, none moved or changed footprint. SLVT share %.1f%% (%d of %d cells)" \
    $changed [expr {100.0 * $slvt / $cells}] $slvt $cells]
  report_slack "after the swaps"
}

if {$repair} {
  set before [net_pins $block]
  set places [cell_places $block]

  # Route the changes incrementally from here on
  progress "repairing setup and hold on the routed lane"
  remove_fillers
  global_route -start_incremental

  # Free the scan flops for sizing
  # The decoder's worst paths start at a scan flop whose drive sets their launch, so the ECO may
  # size the scan flops and swap their threshold voltage, which the earlier stages keep from repair.
  unset_dont_use [get_lib_cells */SDFH*]

  # Repair on the extracted wires
  # The nets that repair changes are estimated on their incremental global route. Setup is
  # repaired without buffering or buffer removal, because both rebuild a net's tree from the routes
  # that the incremental router reads back from the database, and those can leave a pin off
  # (RSZ-0074).
  repair_timing -setup -setup_margin $lane_setup_margin -repair_tns 100 -skip_pin_swap -skip_buffering \
    -skip_buffer_removal
  repair_timing -hold -setup_margin $lane_setup_margin -hold_margin $lane_hold_margin -repair_tns 100
  report_slack "repaired, changed nets estimated"

  # Legalize only the new and resized cells
  # Every other cell is locked, so that legalization moves none of the routed cells.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] &&
        [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  progress "legalizing with [llength $locked] unchanged cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed or moved
  set changed 0
  set after [net_pins $block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $after $name] && (![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name])} {
      unroute $net
      incr changed
    }
  }
  progress "$changed nets to route again"
  # The incremental router reports overflow around the new buffers that its few passes leave,
  # which the detailed router clears.
  global_route -end_incremental -allow_congestion

  # Route the changed nets
  # The router can stop on a pin without an access point (DRT-1231) on a net that repair did not
  # touch. That net's wires are then taken off too, and the routing starts again.
  for {set attempt 1} {1} {incr attempt} {
    progress "detailed routing of the changed nets, attempt $attempt"
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $lane_build/reports/eco_drc.rpt -droute_end_iter $lane_route_iterations -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [lmap {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {set pin}]
    if {$attempt == 3 || ![llength $pins]} {
      error "ECO detailed routing: $message"
    }
    foreach pin [lsort -unique $pins] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO detailed routing: no net found for $pin"
      }
      progress "taking the wires off [[$iterm getNet] getName], whose pin $pin has no access point"
      unroute [$iterm getNet]
    }
  }
  set violations [detailed_route_num_drvs]
  progress "the ECO's detailed routing left $violations violations, listed in $lane_build/reports/eco_drc.rpt"
}

# Fill the rows
# Each threshold voltage's implant needs a filler of its own flavour beside it.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_lane_supplies $block full

save_lane_stage eco

# Time the saved lane on its extracted wires
# Extraction drops the router's patches, so it runs only after the database is written. The
# kit's via resistances are set first, as in extract.tcl.
source [file join [file dirname [info script]] .. common cuts.tcl]
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $lane_build/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $lane_build/eco.spef
}
report_slack "saved, extracted"
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $lane_build/reports/eco_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $lane_build/reports/eco_hold.rpt
