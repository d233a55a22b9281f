# Lane abstract views

source [file join [file dirname [info script]] open.tcl]
set stage $::env(LANE_VIEW_STAGE)
set corner $::env(LANE_VIEW_CORNER)
set tag [dict get {ss SS tt TT ff FF} $corner]
set view [dict get {ss slow tt typical ff fast} $corner]

# Read one corner only
# With several corners loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the top, so each corner is written in a session of its own.
progress "reading $stage.odb for the $view view"
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach flavour $lane_flavours {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $lib_dir/asap7sc7p5t_${name}_${flavour}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
foreach macro $lane_macros {
  read_liberty $lib_dir/$macro.lib
}
read_db $lane_build/$stage.odb
source $platform_dir/setRC.tcl
file mkdir $lane_build/views

# Write the abstract LEF once, from the slow session
if {$corner eq "ss"} {
  progress "writing the abstract LEF"
  write_abstract_lef -bloat_occupied_layers $lane_build/views/cmd_lane.lef
}

# Time the lane with the clock port free of a driving cell
# A driving cell on the clock port would count into every arc of the view.
read_sdc $lane_root/constraints/cmd_lane_func.sdc
set_drive 0 [get_ports clk]

# Hold the clock ideal before the tree is built
# An unbuffered clock net to every flop would put nanoseconds of insertion into the view.
if {$stage in {floorplan taps grid scan gplace placed}} {
  set_ideal_network [get_ports clk]
}
estimate_parasitics -placement
progress "writing the $view timing view"
write_timing_model -library_name cmd_lane_$view $lane_build/views/cmd_lane_$view.lib
