# Flat timing across both levels

set root [file normalize [file join [file dirname [info script]] ..]]
set started [clock seconds]

proc progress {message} {
  puts "flat [clock format [clock seconds] -format %H:%M:%S] $message"
}

# Append lines to the report
proc note {args} {
  set channel [open $::report a]
  foreach line $args {
    puts $channel $line
  }
  close $channel
}

# Stop with a verdict that no reader can take for a pass
proc stop {message} {
  progress "ERROR $message"
  note "" "ERROR: $message" "" "== Figures" "verdict ERROR"
  exit 2
}

# Read the session's settings
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_PARASITICS FLAT_CLOCKS
              FLAT_REPORT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: environment variable $name is not set"
    exit 2
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set with_parasitics [expr {$::env(FLAT_PARASITICS) eq "extracted"}]
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
file mkdir [file dirname $report]
close [open $report w]

note "Flat timing of cmd_top with its lanes, mode $mode, corner $corner" ""
progress "mode $mode, corner $corner, report $report"
if {$mode ni {func mbist shift}} {
  stop "unknown mode $mode"
}
if {$corner ni {SS FF}} {
  stop "unknown corner $corner"
}
if {$::env(FLAT_PARASITICS) ni {extracted none}} {
  stop "FLAT_PARASITICS is $::env(FLAT_PARASITICS), not extracted or none"
}
if {$::env(FLAT_CLOCKS) ni {propagated ideal}} {
  stop "FLAT_CLOCKS is $::env(FLAT_CLOCKS), not propagated or ideal"
}
if {!$with_parasitics} {
  note "This run has no parasitics, so its figures are NOT sign-off figures." ""
  progress "running without parasitics: the figures are not sign-off figures"
}
if {!$propagated} {
  note "This run keeps the clocks ideal, so its figures are NOT sign-off figures." ""
  progress "running with ideal clocks: the figures are not sign-off figures"
}

# Check the inputs
set inputs [list top_netlist $::env(FLAT_TOP_NETLIST) lane_netlist $::env(FLAT_LANE_NETLIST)]
if {$with_parasitics} {
  foreach {level variable} {top FLAT_TOP_SPEF_DIR lane FLAT_LANE_SPEF_DIR} {
    if {![info exists ::env($variable)]} {
      stop "$variable is not set"
    }
    lappend inputs ${level}_spef [file join $::env($variable) $corner.spef]
  }
}
set sdc_file $root/constraints/cmd_top_$mode.sdc
lappend inputs sdc $sdc_file
foreach {name file} $inputs {
  note [format "%-14s %s" $name $file]
  if {![file isfile $file] || ![file readable $file]} {
    stop "missing input $name: $file"
  }
}
note ""

# Read the physical views when running in openroad, whose link needs a LEF master for every cell
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flavours {LVT RVT SLVT}
set macros {fakeram_256x128 fakeram7_64x256}
if {[info commands ::ord::get_db] ne ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $flavour 0 end-2]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Read the libraries of the corner
# The standard cells come first, so that their ps and fF are the session's units. The kit's FF
# RVT library models XOR and half adder arcs apart from the SS one, which OpenSTA warns about.
progress "reading the $corner libraries"
suppress_msg 1212 1111
foreach flavour $flavours {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $lib_dir/asap7sc7p5t_${name}_${flavour}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Link both levels
progress "reading the netlists"
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cmd_top

# Check for cells without a timing view
# Taps, fillers and decaps have no Liberty and stand as empty black boxes, which is harmless.
# Any other cell without a view would break paths, so it stops the run.
set physical_only {TAPCELL_* FILLER* DECAP*}
set masters {}
foreach cell [get_cells -hierarchical *] {
  dict incr masters [get_property $cell ref_name]
}
set lanes [get_cells -quiet -filter "ref_name == cmd_lane" *]
set unmapped {}
set physical {}
dict for {master count} $masters {
  if {$master eq "cmd_lane" || [llength [get_lib_cells -quiet */$master]]} {
    continue
  }
  set harmless 0
  foreach pattern $physical_only {
    if {[string match $pattern $master]} {
      set harmless 1
    }
  }
  if {$harmless} {
    lappend physical "$master $count"
  } else {
    lappend unmapped "$master $count"
  }
}
note "== Netlist" \
  "[llength $lanes] lane instances, [dict size $masters] masters" \
  "physical-only cells without timing: [join $physical {, }]"
if {[llength $unmapped]} {
  note "cells with no Liberty view: [join $unmapped {, }]"
  stop "[llength $unmapped] masters have no Liberty view"
}
if {[llength $lanes] != 8} {
  stop "expected eight cmd_lane instances in cmd_top, found [llength $lanes]"
}
set lane_names [lsort -dictionary [lmap lane $lanes {get_full_name $lane}]]
note "lanes: [join $lane_names { }]" ""

# Read the parasitics
# Each lane's SPEF is read under its instance. OpenSTA only warns about a net or pin that it
# can't find, so any warning while reading stops the run.
note "== Parasitics"
if {$with_parasitics} {
  set spef_files [list {} [file join $::env(FLAT_TOP_SPEF_DIR) $corner.spef]]
  foreach lane $lane_names {
    lappend spef_files $lane [file join $::env(FLAT_LANE_SPEF_DIR) $corner.spef]
  }
  foreach {instance file} $spef_files {
    progress "reading [expr {$instance eq {} ? {the top} : $instance}] parasitics"
    sta::redirect_string_begin
    if {$instance eq ""} {
      set failed [catch {read_spef $file} message]
    } else {
      set failed [catch {read_spef -path $instance $file} message]
    }
    set log [sta::redirect_string_end]
    if {$failed || [regexp -nocase {warning|error} $log]} {
      note "read_spef [expr {$instance eq {} ? {} : "-path $instance "}]$file:" $log $message
      stop "reading $file gave errors or warnings"
    }
  }

  # Require every driver to be annotated
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    note $annotation
    stop "could not parse report_parasitic_annotation"
  }
  # Leave out outputs that drive nothing
  # The tree builders' dummy loads (clkload*) have an output without a net, which no extractor
  # annotates. Every other unannotated driver, or one whose pin is not found, still counts.
  set unloaded 0
  # get_nets gives NULL for a pin without a net.
  if {[regexp {Found \d+ unannotated drivers.\n(.*)} $annotation -> listed]} {
    foreach name [split $listed "\n"] {
      set name [string trim $name]
      if {$name eq "" || [string match "Found *" $name]} {
        break
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
        incr unloaded
      }
    }
  }
  set unannotated [expr {$unannotated - $unloaded}]
  note "unannotated drivers: $unannotated, partially unannotated drivers: $partial, outputs without a net left out: $unloaded"
  if {$unannotated || $partial} {
    note [join [lrange [split $annotation "\n"] 0 200] "\n"]
    stop "$unannotated drivers unannotated and $partial partially annotated"
  }
} else {
  note "none read: the wires have no resistance or capacitance"
}
note ""

# Find the top's reference register
# The top's port budgets count from the register nearest the mean clock arrival at the top's own
# registers, which is what the top's sign-off measures with the lanes as abstracts. Here the lanes'
# registers are in the netlist too, and their mean would move the reference onto a lane register,
# so the register is found with a probe clock before the constraints are read, and the
# constraints take it from ::top_reference_pin.
set ::top_reference_pin ""
set reference_note "the clocks are ideal, so the budgets count from the clock edge"
if {$propagated} {
  progress "finding the register nearest the mean clock arrival at the top's registers"
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  create_clock -name reference_probe -period 1176 [get_ports clk]
  set_propagated_clock [get_clocks reference_probe]
  set arrivals [::clock_arrival::latencies {}]
  if {![dict exists $arrivals reference_probe]} {
    stop "the probe clock on port clk reaches no register"
  }
  set top_arrivals {}
  set all_arrivals {}
  dict for {pin corners} [dict get $arrivals reference_probe] {
    set time [lindex [dict values $corners] 0]
    lappend all_arrivals $time
    if {[lindex [split [get_full_name $pin] /] 0] ni $lane_names} {
      lappend top_arrivals [list $pin $time]
    }
  }
  if {![llength $top_arrivals]} {
    stop "no register of the top itself is clocked from port clk"
  }
  set top_mean [expr {[tcl::mathop::+ {*}[lmap entry $top_arrivals {lindex $entry 1}]] / [llength $top_arrivals]}]
  set all_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
  set best ""
  foreach entry $top_arrivals {
    set pin [lindex $entry 0]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising reference_probe]} {
      continue
    }
    set off [expr {abs([lindex [dict values [dict get $rising reference_probe]] 0] - $top_mean)}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off [get_full_name $pin]]
    }
  }
  if {$best eq ""} {
    stop "every top register is clocked on the falling edge"
  }
  set ::top_reference_pin [lindex $best 1]
  delete_clock [get_clocks reference_probe]
  set reference_note [format "%s, %.1f ps from the mean of the top's %d registers (%.1f ps); the mean of all %d registers is %.1f ps" \
    $::top_reference_pin [expr {[lindex $best 0] * 1e12}] [llength $top_arrivals] [expr {$top_mean * 1e12}] \
    [llength $all_arrivals] [expr {$all_mean * 1e12}]]
}

# Read the constraints of the mode
# The SDC propagates the clocks once the tree is built. OpenSTA only warns when a name matches
# nothing, so any warning while reading stops the run.
progress "reading $sdc_file"
set ::clock_tree_built $propagated
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set log [sta::redirect_string_end]
if {$failed || [regexp -nocase {warning|error} $log]} {
  note "== Constraints" $log $message
  stop "reading the constraints of mode $mode gave errors or warnings"
}

# Derate the SRAMs' checks as the lane's constraints do
# The top's constraints derate only their delays, since the top holds no SRAM of its own.
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256}]
if {[llength $srams] != 2} {
  stop "expected the two SRAM libraries, found [llength $srams]"
}
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

# Hold each lane's collar select as the lane's own constraints do
# The top's case analysis stops at its bist_en register, and each lane's bist_active register
# follows it after the drain. Without this, func would time the collar paths and mbist the
# functional ones, which only the other mode has.
set collar_pins {}
if {$mode ne "shift"} {
  foreach lane $lane_names {
    set select [get_pins -quiet -filter "direction == output" -of_objects [get_cells -quiet $lane/*bist_active*]]
    if {[llength $select] != 1} {
      stop "expected one bist_active register output in $lane, found [llength $select]"
    }
    set inverted [string match *QN [get_full_name $select]]
    set active [expr {$mode eq "mbist"}]
    set_case_analysis [expr {$inverted ? !$active : $active}] $select
    lappend collar_pins [get_full_name $select]
  }
}
note "== Constraints" "read $sdc_file with ::clock_tree_built $propagated" \
  "port budgets count from $reference_note"
foreach clock [all_clocks] {
  note "clock [get_name $clock], period [get_property $clock period] ps, [expr {[get_property $clock is_propagated] ? {propagated} : {ideal}}]"
}
if {$propagated} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      stop "clock [get_name $clock] is not propagated"
    }
  }
}
foreach pin $collar_pins {
  note "lane collar select held for $mode: $pin"
}
note ""

# Check that every endpoint is clocked and constrained
progress "checking the constraints for gaps"
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
set gaps 0
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning( \d+)?: There (is|are) (\d+) } $line -> - - count]} {
    incr gaps $count
  } elseif {[string trim $line] ne "" && ![regexp {^\s+\S+$} $line]} {
    note "check_setup: $line"
    stop "could not parse check_setup: $line"
  }
}
note "== Constraint gaps" "check_setup found $gaps unclocked, unconstrained or looped objects"
note {*}[lrange [split [string trim $setup_log] "\n"] 0 50]
note ""

# Report setup and hold
progress "timing setup and hold"
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20 || $worst < -1e20} {
    stop "no $check path is timed"
  }
  dict set figures ${check}_wns_ps [format %.1f [sta::time_sta_ui $worst]]
  dict set figures ${check}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  dict set figures ${check}_violations [sta::endpoint_violation_count $side]
  note "== [string totitle $check]" \
    "WNS [dict get $figures ${check}_wns_ps] ps, TNS [dict get $figures ${check}_tns_ps] ps, [dict get $figures ${check}_violations] violating endpoints" ""
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end -digits 1 >> $report
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 >> $report
}

# Split the worst slack by the levels that a path starts and ends in
progress "splitting slack by level"
foreach {check side} {setup max hold min} {
  set classes {}
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set levels {}
    foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
      set name [get_full_name $point]
      lappend levels [expr {[regexp {^(u_lane\d+)/} $name] ? "lane" : "top"}]
    }
    set class [join $levels " to "]
    set slack [get_property $end slack]
    if {![dict exists $classes "$class count"]} {
      dict set classes "$class tns" 0.0
    }
    dict incr classes "$class count"
    if {![dict exists $classes "$class worst"] || $slack < [dict get $classes "$class worst"]} {
      dict set classes "$class worst" $slack
    }
    dict incr classes "$class violations" 0
    if {$slack < 0} {
      dict incr classes "$class violations"
      dict set classes "$class tns" [expr {[dict get $classes "$class tns"] + $slack}]
    }
  }
  note "== [string totitle $check] by level" \
    [format "%-14s %9s %10s %11s %13s" from/to endpoints violating "WNS (ps)" "TNS (ps)"]
  foreach class {"top to top" "top to lane" "lane to top" "lane to lane"} {
    if {![dict exists $classes "$class count"]} {
      note [format "%-14s %9d" $class 0]
      continue
    }
    note [format "%-14s %9d %10d %11.1f %13.1f" $class [dict get $classes "$class count"] \
            [dict get $classes "$class violations"] [dict get $classes "$class worst"] [dict get $classes "$class tns"]]
  }
  note ""
}

# Report the clock arrivals at every register and macro
source [file join [file dirname [info script]] clock_report.tcl]

# Judge the run
set verdict PASS
set status 0
if {[dict get $figures setup_wns_ps] < 0 || [dict get $figures hold_wns_ps] < 0 || $gaps ||
    ([dict exists $figures clock_unreached_sinks] && [dict get $figures clock_unreached_sinks])} {
  set verdict FAIL
  set status 1
} elseif {!$with_parasitics || !$propagated} {
  set verdict "NOT SIGN-OFF"
  set status 3
}
dict set figures constraint_gaps $gaps
dict set figures parasitics $::env(FLAT_PARASITICS)
dict set figures clocks $::env(FLAT_CLOCKS)
dict set figures runtime_s [expr {[clock seconds] - $started}]
dict set figures verdict $verdict
note "== Figures"
dict for {name value} $figures {
  note "$name $value"
}
progress "setup WNS [dict get $figures setup_wns_ps] ps, hold WNS [dict get $figures hold_wns_ps] ps: $verdict"
exit $status
