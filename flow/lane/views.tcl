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
# A driving cell on the clock port counts into every arc of the view, about 75 ps at SS, and
# set_drive 0 after it does not take it off. So the constraints' set_driving_cell is read with the
# clock port left out of its ports.
set pre_tree [expr {$stage in {floorplan taps grid scan gplace placed}}]
if {!$pre_tree} {
  set ::clock_tree_built 1
}
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set kept [lmap port $ports {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
  set_driving_cell_all {*}[lrange $args 0 end-1] $kept
}
read_sdc $lane_root/constraints/cmd_lane_func.sdc
rename set_driving_cell {}
rename set_driving_cell_all set_driving_cell

# Take parasitics from the routed wires once there are any
# extract_parasitics leaves the timer without wire parasitics here, so the views came out with
# every wire delay at zero and the clock tree 180 ps early at SS. The extraction is written out as
# SPEF and read back, with the kit's via resistances as sign-off sets them.
if {$stage in {route final}} {
  source [file join [file dirname [info script]] .. common cuts.tcl]
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $lane_build/views/cmd_lane_$view.spef
  read_spef $lane_build/views/cmd_lane_$view.spef
} else {
  estimate_parasitics -placement
}
progress "writing the $view timing view"
write_timing_model -library_name cmd_lane_$view $lane_build/views/cmd_lane_$view.lib

# Write the registers' clock arrival
# The view's clock tree path arcs give the earliest and the latest sink, macros included, which is
# not where the registers sit on average. The top balances its own registers against the lanes'
# mean, so that mean, from the clock pin, goes beside the view.
# A view written before the tree counts the lane as ideally clocked, with no insertion.
set mean_arrival [expr {$pre_tree ? 0.0 : [mean_clock_arrival [lindex [all_clocks] 0]]}]
set arrival [open $lane_build/views/cmd_lane_${view}_clock.txt w]
puts $arrival "# Mean clock arrival of the lane's registers from its clock pin at $tag, in ps, written by flow/lane/views.tcl"
puts $arrival [format "mean_arrival_ps %.1f" $mean_arrival]
close $arrival
progress [format "mean register clock arrival %.1f ps at %s" $mean_arrival $tag]

# Drop the clock insertion from a view written before the tree is built
# write_timing_model traces the unbuffered clock net to every flop, which gives several
# nanoseconds of insertion; the top then times the lane as with an ideal clock, as it does itself.
if {$pre_tree} {
  set path $lane_build/views/cmd_lane_$view.lib
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth == 0 && ![regexp {clock_tree_path} [join $group "\n"]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set stream [open $path w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  progress "dropped the clock insertion arcs of the pre-tree view"
}
