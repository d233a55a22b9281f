# Top flow settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top_build $::env(TOP_BUILD)
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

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

# Read the functional constraints
proc read_top_sdc {} {
  source constraints/cmd_top_func.sdc
}

# Repair slew and load on every net
# The functional constraints hold scan_en and the BIST controller's bist_en register by case
# analysis, and repair_design passes over a net with a constant value. bist_en's net across the
# hub then kept 0.86 ns of slew, which sign-off counts in the modes where it switches. So both are
# freed for the repair and held again after it, scan_en only if the caller held it.
proc repair_design_all_modes {{scan_en_after 0}} {
  set collar [get_pins -of_objects [get_cells -hierarchical u_mbist_ctrl*bist_en*] -filter "direction == output"]
  if {[llength $collar] != 1} {
    error "expected one bist_en register output in u_mbist_ctrl, found [llength $collar]"
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis $collar
  repair_design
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

# Detailed routing and fill
set top_route_threads 8
set top_route_iterations 64
set top_decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set top_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
