# Top timing ECO on the routed database

set top_corners {ss ff}
source flow/top/settings.tcl
read_db $top_build/route.odb
source $platform_dir/setRC.tcl
set_dont_use $top_dont_use
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock M4-[lindex $signal_layers end]
set_thread_count $top_route_threads
set block [ord::get_db_block]
file mkdir $top_build/reports

# Check the lanes' abstract
source flow/top/lane_check.tcl
check_lane_abstract $top_build

proc progress {message} {
  puts "eco [clock format [clock seconds] -format %H:%M:%S] $message"
}

# Report setup with scan_en at 0 and hold with it free, as the earlier stages do
proc report_slack {step} {
  set setup [sta::worst_slack -corner ss -max]
  set total [sta::total_negative_slack -corner ss -max]
  unset_case_analysis [get_ports scan_en]
  set hold_ff [sta::worst_slack -corner ff -min]
  set hold_ss [sta::worst_slack -corner ss -min]
  set_case_analysis 0 [get_ports scan_en]
  progress [format "%s: setup at ss %.1f ps (total %.1f ps), hold at ff %.1f ps, hold at ss %.1f ps" \
    $step $setup $total $hold_ff $hold_ss]
  return [list $setup $total $hold_ff $hold_ss]
}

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

proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Time the routed top on its extracted wires
# The SPEF comes from the route stage, written after its database, since extraction drops the
# router's patches. The constraints are read on the extracted wires, since the port delays take
# their reference register from the clock arrivals then, and the parasitics are read again after
# them, since a load set after them is timed wrongly until then.
set ::clock_tree_built 1
foreach corner $top_corners {
  read_spef -corner $corner $top_build/route.spef
}
read_top_sdc
foreach corner $top_corners {
  read_spef -corner $corner $top_build/route.spef
}
lassign [report_slack "routed, from route.spef"] setup total hold_ff hold_ss

# Choose the repair
# TOP_ECO_REPAIR = timing repairs slew, setup and hold on the routed top and routes the changed
# nets again. In the third build that rerouting did not converge (2,643 markers after 20 passes,
# from a routed database with none). TOP_ECO_REPAIR = reroute makes the same repair, then takes
# the wires off every net and routes the whole top again, globally and in detail, with the route
# stages' settings, which converged on the unrepaired top, but its repair was misjudged (below).
# TOP_ECO_REPAIR = vt, the flow's default (flow/top.mk), only swaps cells for others of the same
# outline on the routed wires (flow/top/vt.tcl), so that nothing is routed again. none keeps the
# routed database as it is and only renames and writes it.
set eco_repair [expr {[info exists ::env(TOP_ECO_REPAIR)] ? $::env(TOP_ECO_REPAIR) : "vt"}]
if {$eco_repair ni {none timing reroute sizing vt}} {
  error "TOP_ECO_REPAIR is $eco_repair, not none, timing, reroute, sizing or vt"
}
set violations 0
progress "repair: $eco_repair"
if {$eco_repair eq "vt"} {
  # Swap cells between flavours, and buffers to hold buffers, on the routed wires (flow/top/vt.tcl)
  source [file join [file dirname [info script]] vt.tcl]
  report_slack "after the swaps, on route.spef"
  # Hold buffers (flow/top/hold_buffers.tcl) follow the swaps by default (TOP_ECO_HOLD_BUFFERS in
  # flow/top.mk). They route the whole top again on its guides, which on build 5 took 58 minutes
  # and left no marker, where routing over the old wires had kept 345.
  if {[info exists ::env(TOP_ECO_HOLD_BUFFERS)] && $::env(TOP_ECO_HOLD_BUFFERS)} {
    source [file join [file dirname [info script]] hold_buffers.tcl]
    report_slack "after the hold buffers, new nets without wires"
  }
}
if {$eco_repair in {timing reroute sizing}} {
  # Take out the fill
  # Decap and filler cells fill every row, so the hold buffers need them out of the way. Both are
  # placed again once the change is routed.
  remove_fillers
  set before [net_pins $block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Repair on the extracted wires
  # The routed wires of a few hub nets came out longer than their estimate, such as bist_en's
  # across the hub (0.86 ns of slew at SS), so slew and load are repaired first. Setup is repaired
  # by sizing only, since buffering rebuilds a net's tree from the incremental router's routes.
  # Hold is repaired with scan_en free, so that shift paths get their buffers too.
  # The reroute's one run, on build 4, ended at -108.8 ps of setup at SS (-3,307 ps in all), from
  # -22.7 ps on the route stage's extraction, though the repair estimated +27.9 ps. With the SPEF
  # read and no estimate made in this session, the resizer timed every net it changed on wire load
  # models (EST-0027), that is without its wire. The slew repair inserted 120 buffers in 93 nets,
  # the setup repair resized five cells and the hold repair inserted 1,557 buffers, all judged so.
  # On the worst path, lane 0's feed station in_ready into slice 0, one of the slew repair's
  # buffers, a BUFx2, then drove 35 fF of routed wire with 287 ps of slew at SS. The repair needs
  # a wire estimate for the nets it changes before the reroute can be used.
  # TOP_ECO_REPAIR = sizing therefore leaves out the slew repair, whose buffers bring new wires,
  # repairs setup by sizing only, and repairs hold with a 5 ps margin in place of the 20 ps that
  # asked for 1,557 hold buffers on build 4, so that fewer nets are routed again. Its one run, on
  # build 4, resized 7 cells and inserted 11 hold buffers (46 nets to route again), but the
  # incremental detailed route left 565 markers after its first pass and about 500 during its
  # second, each pass taking 14 to 17 minutes over the whole top, and it was stopped.
  global_route -start_incremental
  if {$eco_repair ne "sizing"} {
    repair_design_all_modes
  }
  repair_timing -setup -setup_margin $top_eco_setup_margin -repair_tns 100 -skip_pin_swap -skip_buffering -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -setup_margin 0 -hold_margin [expr {$eco_repair eq "sizing" ? 5 : $top_eco_hold_margin}] -repair_tns 100
  set_case_analysis 0 [get_ports scan_en]
  report_slack "repaired, changed nets estimated"

  # Legalize only the new and resized cells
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
  global_route -end_incremental -allow_congestion

  if {$eco_repair eq "reroute"} {
    # Route the whole top again
    # The rows are filled first, as in the route stage, since the decap cells carry M1 shapes.
    filler_placement [concat $top_decap_cells $top_fill_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R]
    set unrouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        unroute $net
        incr unrouted
      }
    }
    progress "took the wires off $unrouted nets; routing globally"
    top_global_route $top_build/reports/eco_congestion.rpt
    progress "detailed routing of the whole top with $top_route_threads threads"
    detailed_route -output_drc $top_build/reports/eco_drc.rpt -droute_end_iter $top_route_iterations -verbose 1
    set violations [detailed_route_num_drvs]
    progress "the ECO's detailed routing left $violations violations, listed in $top_build/reports/eco_drc.rpt"
    check_placement -verbose
    global_connect
  } else {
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

    # Route the changed nets
    # The router can stop on a pin without an access point (DRT-1231) on a net that repair did not
    # touch. That net's wires are then taken off too, and the routing starts again. The three
    # markers that the route stage leaves beside the notch stay, so the passes are limited.
    set eco_route_iterations 20
    for {set attempt 1} {1} {incr attempt} {
      progress "detailed routing of the changed nets, attempt $attempt"
      utl::teeStringBegin
      set failed [catch {
        detailed_route -output_drc $top_build/reports/eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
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
    progress "the ECO's detailed routing left $violations violations, listed in $top_build/reports/eco_drc.rpt"

    # Fill the rows again
    filler_placement [concat $top_decap_cells $top_fill_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R]
    check_placement -verbose
    global_connect
  }
  set row_sites 0
  foreach row [$block getRows] {
    incr row_sites [$row getSiteCount]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set covered 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      incr covered [expr {[$master getWidth] / $site_width}]
    }
  }
  progress "rows hold $row_sites sites, cells and fill cover $covered"
  if {$covered != $row_sites} {
    error "[expr {$row_sites - $covered}] row sites are left empty"
  }
}

# Rename nets that share a cell's name
# The tree's delay buffers took their names from insert_buffer, which numbers nets the same way,
# and Yosys refuses a netlist in which a net and a cell share a name.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL"} {
      incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
  }
}
progress "renamed $renamed nets that shared a cell's name"

# Save
write_db $top_build/final.odb.part
write_def $top_build/final.def
write_verilog $top_build/final.v
file rename -force $top_build/final.odb.part $top_build/final.odb
progress "wrote $top_build/final.odb and final.def"

# Time the saved top on its extracted wires
# The platform's via resistances stand in the database in kilohms, so the kit's are set first,
# as sign-off's extraction has them.
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/final.spef
foreach corner $top_corners {
  read_spef -corner $corner $top_build/final.spef
}
lassign [report_slack "saved, extracted"] setup total hold_ff hold_ss
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $top_build/reports/eco_hold.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $top_build/reports/eco_setup.rpt
set report [open $top_build/reports/eco.txt w]
puts $report "# Result of the timing ECO with extracted parasitics, written by flow/top/eco.tcl"
puts $report "router_violations $violations"
puts $report [format "setup_ss_ps %.1f" $setup]
puts $report [format "setup_tns_ss_ps %.1f" $total]
puts $report [format "hold_ff_ps %.1f" $hold_ff]
puts $report [format "hold_ss_ps %.1f" $hold_ss]
close $report
