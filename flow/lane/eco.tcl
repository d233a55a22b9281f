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
set repair 0
if {$::env(LANE_ECO_REPAIR)} {
  foreach corner {ss ff} {
    read_spef -corner $corner $lane_build/route.spef
  }
  lassign [report_slack "routed, from route.spef"] setup hold
  set repair [expr {$setup < $lane_setup_margin || $hold < $lane_hold_margin}]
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
# Extraction drops the router's patches, so it runs only after the database is written.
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
