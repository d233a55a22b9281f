# Lane taps and end caps

source [file join [file dirname [info script]] open.tcl]
open_lane_stage floorplan
set block [ord::get_db_block]

# Cut the rows around the banks and place taps
# The rows stop one halo short of each bank, which keeps cells off its pin edge and clear of its
# power pins.
progress "placing taps every $lane_tap_distance um"
tapcell -distance $lane_tap_distance \
  -tapcell_master $lane_tap_cell \
  -endcap_master $lane_tap_cell \
  -halo_width_x $lane_macro_halo \
  -halo_width_y $lane_macro_halo

# Tap the rows that the stock insertion skips
# Rows shorter than 14 um beside a bank get no tap at all, so give each such row one at its
# left end, or remove the row when not even a tap fits.
set tap_master [[ord::get_db] findMaster $lane_tap_cell]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  if {[$box getDX] < [$tap_master getWidth]} {
    odb::dbRow_destroy $row
    incr removed
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_[incr added]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
}
progress "tapped $added short rows, removed $removed rows too short for a tap"

save_lane_stage taps
