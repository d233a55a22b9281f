# Lane timing ECO on the routed database

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] finish_settings.tcl]
open_lane_stage route
set block [ord::get_db_block]
set_thread_count $::env(LANE_ROUTE_THREADS)
set ::clock_tree_built 1
read_lane_constraints func
free_lane_modes

# Time the routed lane with extracted parasitics
proc report_routed {label} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set setup [sta::worst_slack -corner ss -max]
  set hold [sta::worst_slack -corner ff -min]
  progress [format "%s: setup at ss %.1f ps (total %.1f ps), hold at ff %.1f ps, hold at ss %.1f ps" $label \
    $setup [sta::total_negative_slack -corner ss -max] $hold [sta::worst_slack -corner ss -min]]
  return [list $setup $hold]
}
# Extraction drops the router's patches (minimum area, via enclosure), so the lane is extracted
# here only when it is to be repaired, which routes it again.
if {$::env(LANE_ECO_REPAIR)} {
  lassign [report_routed "routed"] setup hold
} else {
  set setup 0
  set hold 0
}

# Record each net's pins and each cell's place
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]}]]
  }
  return $pins
}

if {($setup < 0 || $hold < 0) && $::env(LANE_ECO_REPAIR)} {
  set before [net_pins $block]

  # Repair on the extracted wires
  progress "repairing setup and hold on the routed lane"
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin $lane_hold_margin -repair_tns 100
  detailed_placement

  # Take the wires off every net whose pins changed or moved
  set touched 0
  set after [net_pins $block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  progress "$touched nets to route again"
  # The incremental router reports overflow around the new buffers that its few passes leave,
  # which the detailed router clears.
  global_route -end_incremental -allow_congestion

  # Route the changed nets
  detailed_route -output_drc $lane_build/reports/eco_drc.rpt -droute_end_iter $lane_route_iterations -verbose 1
  progress "the ECO's detailed routing left [detailed_route_num_drvs] violations"
  report_routed "after the ECO"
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
report_routed "saved"
