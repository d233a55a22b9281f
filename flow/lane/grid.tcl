# Lane power grid

source [file join [file dirname [info script]] open.tcl]
open_lane_stage taps

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
# Rails on M1 and M2 follow the rows. Straps run on M5 and M6, and the M6 straps become the
# lane's supply pins, which the top reaches from M7.
progress "building the power grid"
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the banks
# Their supply pins are M4 stripes across the whole macro, so the M5 straps that cross them take
# vias down onto every stripe.
define_pdn_grid -name banks -macro -cells $lane_macros -orient {R0 MY} \
  -halo [list $lane_macro_halo $lane_macro_halo $lane_macro_halo $lane_macro_halo] \
  -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_lane_supplies [ord::get_db_block] full

save_lane_stage grid
