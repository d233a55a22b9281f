# Hand-off views of one level

set root [file normalize [file join [file dirname [info script]] ..]]

proc progress {message} {
  puts "handoff [clock format [clock seconds] -format %H:%M:%S] $message"
}

proc stop {message} {
  puts "handoff: ERROR $message"
  exit 2
}

# Read the session's settings
foreach name {HANDOFF_LEVEL HANDOFF_JOB HANDOFF_ODB HANDOFF_SPEF HANDOFF_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
set job $::env(HANDOFF_JOB)
set out $::env(HANDOFF_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
if {$level ni {cmd_top cmd_lane}} {
  stop "unknown level $level"
}

# Split the job into corner and mode
# A job is views_MODE_CORNER (the mode's timing model at one corner, and the top's LEF with func
# at ss) or sdc_MODE (the mode's constraints written out at SS).
if {[regexp {^sdc_(func|mbist|shift)$} $job -> mode]} {
  set corner ss
} elseif {![regexp {^views_(func|shift)_(ss|tt|ff)$} $job -> mode corner]} {
  stop "unknown job $job"
}
set tag [dict get {ss SS tt TT ff FF} $corner]
set view [dict get {ss slow tt typical ff fast} $corner]
set model_name [expr {$mode eq "func" ? "${level}_$view" : "${level}_${mode}_$view"}]
progress "$level: job $job, corner $tag, mode $mode"

# Check the inputs
set inputs [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $root/constraints/${level}_$mode.sdc]
if {$level eq "cmd_top"} {
  set lane_lib $::env(HANDOFF_LANE_LIB_[string toupper $corner])
  lappend inputs $lane_lib
}
foreach file $inputs {
  if {![file isfile $file]} {
    stop "input $file not found"
  }
}
file mkdir $out

# Read one corner only
# With several corners loaded the fast view takes the slow clock-to-output, so every corner is
# written in a session of its own.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $lib_dir/asap7sc7p5t_${name}_${flavour}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
if {$level eq "cmd_lane"} {
  # The macros have a typical view only, which serves every corner.
  foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
  }
} else {
  read_liberty $lane_lib
}
progress "reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "the database holds [$block getName], not $level"
}

# Write the abstract LEF of the top once, from the slow session
if {$job eq "views_func_ss" && $level eq "cmd_top"} {
  progress "writing the abstract LEF"
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# Read parasitics around the constraints
# The port budgets take their reference register from the propagated clock arrivals, so the
# parasitics are read first. They are read again after the constraints, as the flow does, since a
# load set after them is timed wrongly until then.
set ::clock_tree_built 1
proc read_parasitics {} {
  utl::redirectStringBegin
  set failed [catch {read_spef $::env(HANDOFF_SPEF)} message]
  set report [utl::redirectStringEnd]
  if {$failed} {
    stop "reading $::env(HANDOFF_SPEF): $message"
  }
  set warnings [regexp -all -line {^\[?WARNING} $report]
  if {$warnings} {
    puts [join [lrange [split $report "\n"] 0 9] "\n"]
    stop "$warnings warnings while reading $::env(HANDOFF_SPEF)"
  }
}
progress "reading $::env(HANDOFF_SPEF)"
read_parasitics

# Read the mode's constraints
# For a timing model the clock port is left out of set_driving_cell, because a driving cell there
# counts into every arc of the model and set_drive 0 after it does not take it off.
if {[string match views_* $job]} {
  rename set_driving_cell set_driving_cell_all
  proc set_driving_cell {args} {
    set ports [lindex $args end]
    set kept [lmap port $ports {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
    set_driving_cell_all {*}[lrange $args 0 end-1] $kept
  }
}
progress "reading constraints/${level}_$mode.sdc"
utl::redirectStringBegin
set failed [catch {read_sdc $root/constraints/${level}_$mode.sdc} message]
set report [utl::redirectStringEnd]
puts -nonewline $report
if {$failed} {
  stop "constraints of mode $mode: $message"
}
if {[regexp {WARNING|ERROR} $report]} {
  stop "constraints of mode $mode name objects that do not exist"
}
read_parasitics

# Stop a shift model whose constraints hold scan_en at the port
# The scan enable then reaches no clock gate, whose test enable it drives, so the model would
# carry no arc on scan_en and the gates would pass no clock.
if {$job eq "views_shift_$corner" && [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]] ne "X"} {
  stop "constraints of mode shift hold scan_en at the port, so the model would have no arc on it"
}

# Write the outputs
if {[string match views_* $job]} {
  progress "writing the $view timing model of mode $mode"
  write_timing_model -library_name $model_name $out/$model_name.lib
} else {
  progress "writing the $mode constraints"
  write_sdc -no_timestamp $out/${level}_$mode.sdc
}
progress "done"
