# Lane extraction of the routed lane

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] .. common cuts.tcl]
open_lane_stage route

# Extract the routed wires
# Extraction drops the router's patches (minimum area, via enclosure) from the database it reads.
# This session therefore writes only the SPEF and never saves the database.
# The platform's via resistances stand in the database in kilohms, so the kit's are set first,
# as sign-off's extraction has them.
set_cut_resistances
progress "extracting the routed lane"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $lane_build/route.spef.part
if {![file exists $lane_build/route.spef.part]} {
  error "extraction found no routed wires in route.odb"
}
file rename -force $lane_build/route.spef.part $lane_build/route.spef
progress "wrote $lane_build/route.spef"
