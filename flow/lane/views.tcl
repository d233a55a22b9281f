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
set pre_tree [expr {$stage in {floorplan taps grid scan gplace placed}}]
if {!$pre_tree} {
  set ::clock_tree_built 1
}
read_sdc $lane_root/constraints/cmd_lane_func.sdc
set_drive 0 [get_ports clk]

# Take parasitics from the routed wires once there are any
if {$stage in {route final}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
progress "writing the $view timing view"
write_timing_model -library_name cmd_lane_$view $lane_build/views/cmd_lane_$view.lib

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
