# Top taps and power grid

source flow/top/settings.tcl
read_db $top_build/floorplan.odb
source $top_build/floorplan_geometry.tcl

set block [ord::get_db_block]

# Place taps in every row
# The stock tap insertion leaves rows under 14 um beside a macro without taps, and the column
# channels are 6 to 12 um wide. So every row gets a tap at each end and one at least every 25 um.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_width [$tap_master getWidth]
set tap_spacing [ord::microns_to_dbu 25.0]
set tap_count 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set row_start [$row_box xMin]
  set row_end [expr {[$row_box xMax] - $tap_width}]
  if {$row_end < $row_start} {
    continue
  }
  set positions [list $row_start]
  set steps [expr {int(ceil(double($row_end - $row_start) / $tap_spacing))}]
  for {set i 1} {$i < $steps} {incr i} {
    set x [expr {$row_start + $i * ($row_end - $row_start) / $steps}]
    lappend positions [expr {$row_start + (($x - $row_start) / $site_width) * $site_width}]
  }
  if {$row_end > $row_start} {
    lappend positions [expr {$row_start + (($row_end - $row_start) / $site_width) * $site_width}]
  }
  foreach x $positions {
    set tap [odb::dbInst_create $block $tap_master TAP_$tap_count]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$row_box yMin]
    $tap setPlacementStatus LOCKED
    incr tap_count
  }
}
puts "pdn: placed $tap_count taps in [llength [$block getRows]] rows"

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid
# Rails on M1 and M2 feed the channel and hub cells. M7 straps run across the whole L, over the
# lanes too, where they join the lanes' M6 straps. M8 and M9 carry the supply from the bumps in a
# mesh of straps at the layers' widest width. Both layers have 0.4 ohm a square, so a sparse mesh
# drops most of the supply between a bump and the lanes' straps: straps every 50 um dropped 10%.
# With one rail every 12 um on M8 and M9 and every 10.8 um on M7, the third build dropped 2.17%
# on VDD and 2.30% on VSS at the lanes against 1.26% in the hub, the rest of the drop spread over
# the M7 straps, the V6 arrays that join them to the lanes' M6 straps and the M8 and M9 mesh.
# M8 and M9, which carry no signal, now have a rail every 8 um, 45% of each layer. An M7 strap
# every 5.4 um, which would double the V6 arrays over the lanes, also doubled the M2 to M7 via
# stacks in the hub and channels, which block M3 to M6: global route then overflowed (20 after
# ten iterations, none with M7 at 10.8 um) and the repair's incremental routing stopped (GRT-0232).
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 2.2 -pitch 8.0 -offset 2.1
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 2.2 -pitch 8.0 -offset 2.1

# Connect the layers
# pdngen puts V6 cuts 34 nm apart, below the kit's 45 nm spacing, unless the cut pitch is set.
# Via arrays between M7 and M8 keep the V7 cut spacing only at a cut pitch of 0.078 um, and
# between M8 and M9 the V8 spacing only at 0.114 um.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the lanes
set lane_master_name [[[lindex [lane_instances] 0 1] getMaster] getName]
define_pdn_grid -name lanes -macro -cells $lane_master_name -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db $top_build/pdn.odb
puts "pdn: wrote $top_build/pdn.odb"
