# Flat SDF of the top and its lanes

foreach name {SDF_CORNER SDF_TOP_NETLIST SDF_LANE_NETLIST SDF_TOP_SPEF SDF_LANE_SPEF SDF_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sdf: environment variable $name is not set"
    exit 2
  }
}
set corner $::env(SDF_CORNER)
set started [clock seconds]

proc progress {message} {
  puts "sdf [clock format [clock seconds] -format %H:%M:%S] $message"
}

# Read the libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212 1111
progress "reading the $corner libraries"
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $lib_dir/asap7sc7p5t_${name}_${flavour}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Link both levels and read each level's parasitics
progress "reading the netlists"
read_verilog $::env(SDF_LANE_NETLIST)
read_verilog $::env(SDF_TOP_NETLIST)
link_design cmd_top
progress "reading the top parasitics"
read_spef $::env(SDF_TOP_SPEF)
foreach lane [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cmd_lane" *] {get_full_name $cell}]] {
  progress "reading $lane parasitics"
  read_spef -path $lane $::env(SDF_LANE_SPEF)
}

# Write the delays
progress "writing $::env(SDF_OUT)"
write_sdf -gzip -no_timestamp $::env(SDF_OUT)
progress "done in [expr {[clock seconds] - $started}] s"
exit 0
