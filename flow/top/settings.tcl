# Top flow settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top_build $::env(TOP_BUILD)
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl
source flow/common/cuts.tcl

# Floorplan targets
set edge_margin 2.0
set row_channel 12.0
set column_channel 8.0
set channel_limit 12.0
set station_depth 6.0
set signal_layers {M2 M3 M4 M5 M6 M7}

# Legalization reach
# Repair puts buffers on the straight line between pins, which often crosses a lane. Legalization
# may then move a buffer as far as the nearest channel, up to half a lane's height.
set top_place_displacement {160 120}
set all_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Corner views
# Stages up to placement read the slow corner alone. A stage from the clock tree on sets
# top_corners to {ss ff} before it sources these settings, so that it repairs hold at the fast
# corner too.
if {![info exists top_corners]} {
  set top_corners ss
}
if {[llength $top_corners] > 1} {
  # The fast RVT library models XOR and half adder arcs apart from the slow one, and OpenSTA
  # warns about each, though it still times those cells with their fast delays.
  suppress_message STA 1111
  define_corners {*}$top_corners
}
foreach corner $top_corners {
  set tag [dict get {ss SS ff FF} $corner]
  set corner_option [expr {[llength $top_corners] > 1 ? [list -corner $corner] : {}}]
  foreach group {AO_LVT_@_nldm_211120.lib.gz INVBUF_LVT_@_nldm_220122.lib.gz
                 OA_LVT_@_nldm_211120.lib.gz SIMPLE_LVT_@_nldm_211120.lib.gz
                 SEQ_LVT_@_nldm_220123.lib
                 AO_RVT_@_nldm_211120.lib.gz INVBUF_RVT_@_nldm_220122.lib.gz
                 OA_RVT_@_nldm_211120.lib.gz SIMPLE_RVT_@_nldm_211120.lib.gz
                 SEQ_RVT_@_nldm_220123.lib} {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list @ $tag] $group]
  }
  read_liberty {*}$corner_option $::env([dict get {ss TOP_LANE_LIB_SLOW ff TOP_LANE_LIB_FAST} $corner])
}

# Find the lanes
# Every instance of a hardened block is a lane, and its index is the number its name ends in.
proc lane_instances {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      regexp {(\d+)$} [$inst getName] -> index
      lappend lanes [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $lanes]
}

# Route globally
# Global route and the ECO's rerouting share the layer capacities and the lane regions.
proc top_global_route {congestion_report} {
  # Adjust the layer capacities
  # The lanes block M1 to M6, so M7 is the only layer across them and keeps most of its tracks.
  # The channels and the hub hold few cells: 11% of the hub's area is cells. M2 and M3 keep 30% of
  # their tracks for the pin access of the stations and the hub logic, and M4 to M6 keep 10%. With
  # 50% on M2 and 20% on M4 to M6, the bottom channel below lane 2, which carries the buses of
  # lanes 0 and 1 past lane 2's stations, and the mouth of the middle channel overflowed (92 after
  # ten iterations). With these settings the same placement routed without overflow.
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M6 0.1
  set_global_routing_layer_adjustment M7 0.1

  # Keep the top's wires off the lanes
  # Placement leaves no net that must cross a lane. A run across a lane that the router chose anyway
  # went on M3 or M5, which the lane blocks, instead of M7, and that overflow never cleared.
  foreach entry [lane_instances] {
    set box [[lindex $entry 1] getBBox]
    set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer M7 -adjustment 1.0
  }

  pin_access
  global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $congestion_report -verbose
}

# Read the functional constraints
proc read_top_sdc {} {
  source constraints/cmd_top_func.sdc
}

# Repair slew and load on every net
# The functional constraints hold scan_en and the BIST controller's bist_en register by case
# analysis, and repair_design passes over a net with a constant value. bist_en's net across the
# hub then kept 0.86 ns of slew, which sign-off counts in the modes where it switches. So both are
# freed for the repair and held again after it, scan_en only if the caller held it.
#
# Slew target and repeater spacing
# Top build 4 passed every pin under the Liberty's 0.32 ns at placement and global route, yet
# sign-off read up to 0.459 ns at SS on the routed wires: 22 of its 37 pins hung on BUFx4 corner
# buffers that drove 175 to 200 um of channel wire with no repeater, and 9 on an x1 select register
# with 10 loads over 92 um. The estimate thus fell short of the extracted slew by up to 43% on long
# unrepeated wires. Repair therefore aims 25% under the limit (0.24 ns), and no wire may run
# further than the measured repeater spacing of the channel layers: scripts/station_spacing.tcl
# found the best repeated wire at SS with a repeater every 100 um on M4, 125 um on M5 and 150 um
# on M6 and M7 (doc/plan.rst, Pipeline stations), so the shortest, M4's, is the limit.
set top_slew_margin 25
set top_max_wire_length 100

proc repair_design_all_modes {{scan_en_after 0}} {
  set collar [get_pins -of_objects [get_cells -hierarchical u_mbist_ctrl*bist_en*] -filter "direction == output"]
  if {[llength $collar] != 1} {
    error "expected one bist_en register output in u_mbist_ctrl, found [llength $collar]"
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis $collar
  repair_design -slew_margin $::top_slew_margin -max_wire_length $::top_max_wire_length
  if {$scan_en_after ne "free"} {
    set_case_analysis $scan_en_after [get_ports scan_en]
  }
  set_case_analysis [expr {[string match *QN [get_full_name $collar]] ? 1 : 0}] $collar
}

# Clock tree
# The trunk runs along the channels from the clock port, with a buffer at least every trunk step
# and one in front of each lane's clock pin. The leaf trees below its taps are estimated on M5.
set top_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set top_clock_layer M5
set top_clock_trunk_step 100.0
set top_clock_trunk_buffer BUFx24_ASAP7_75t_L
set top_clock_tap_buffer BUFx12f_ASAP7_75t_L
set top_clock_root_buffer BUFx12_ASAP7_75t_L
set top_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set top_clock_cluster_size 20
set top_clock_cluster_diameter 40
set top_clock_delay_buffer BUFx4_ASAP7_75t_L
set top_clock_tolerance 10.0

# Repair after the tree
set top_hold_margin 12

# Repair at global route
# In the third build, setup at SS fell from +1.7 ps at global route to -32.7 ps on the routed
# wires, and hold from +11.9 ps to -26.6 ps at FF and from +23.4 ps to -34.8 ps at SS, the worst
# between distant registers of the reset and BIST pipes, whose clock arrivals the extraction moves
# apart. Global route therefore repairs setup with a margin of that size (14 minutes in build 4).
# Hold repair, which routes each change incrementally, found 4,280 endpoints under a 35 ps margin
# and 1,787 under 20 ps, and neither had ended after 35 and 55 minutes; under the tree's 12 ps it
# found 189 and ended within five minutes. So hold keeps 12 ps here (TOP_GROUTE_HOLD_MARGIN sets another
# for a trial); the rest is left to a repair on the extracted wires, which the ECO stage can make
# (TOP_ECO_REPAIR=reroute, not yet run on the top).
set top_groute_setup_margin 30
set top_groute_hold_margin [expr {[info exists ::env(TOP_GROUTE_HOLD_MARGIN)] ? $::env(TOP_GROUTE_HOLD_MARGIN) : 12}]

# Repair in the ECO, on extracted wires
# After the third build's ECO, hold at FF read -3.5 ps on the rerouted wires against +12.0 ps
# estimated before the rerouting, so the ECO keeps a wider margin than the tree's.
set top_eco_setup_margin 10
set top_eco_hold_margin 20

# Detailed routing and fill
# Detailed routing of the third build took 73 minutes at 8 threads (26 GB at its peak); the
# top's detailed routing and the ECO's now run at 12, which leave the machine's other cores
# to one small job.
set top_route_threads 12
set top_route_iterations 64
set top_decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set top_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
