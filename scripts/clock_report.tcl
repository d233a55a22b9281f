# Clock arrival across both levels

# Takes the session of flat_timing.tcl, with its report, figures and lane_names.

# Find the clock
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  stop "the clock report expects one clock in mode $mode, found [llength $clocks]"
}
set clock [lindex $clocks 0]
set clock_name [get_name $clock]
set clock_rise [[sta::find_clock $clock_name] time rise]

# Collect the sinks by level
# Clock gates pass the clock on and are no sinks.
progress "collecting the clock sinks"
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} {
    continue
  }
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? "$lane registers" : "top registers"}]
  dict lappend sinks $group $pin
}
set sram_count 0
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $sram]
  if {![regexp {^(u_lane\d+)/} $name -> lane]} {
    stop "SRAM $name is outside the lanes"
  }
  set pin [get_pins -quiet $name/clk]
  if {[llength $pin] != 1} {
    stop "SRAM $name has no clk pin"
  }
  dict lappend sinks "$lane SRAMs" $pin
  incr sram_count
}
if {$sram_count != 48} {
  stop "expected 48 SRAMs in the lanes, found $sram_count"
}

# Measure each sink's arrival
# A sink's arrival is the mean of the early and the late arrival of the clock's rising source
# edge, with the derates applied, as sign-off measures latency at each level.
proc sink_arrival {pin clock_name clock_rise} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {(\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock_name} {
          continue
        }
        set time [expr {[$path arrival] - $clock_rise}]
        if {![dict exists $found $side] || [tcl::mathfunc::$side $time [dict get $found $side]] == $time} {
          dict set found $side $time
        }
      }
      $paths finish
    }
  }
  if {[dict size $found] != 2} {
    return ""
  }
  return [sta::time_sta_ui [expr {([dict get $found min] + [dict get $found max]) / 2}]]
}

note "== Clock arrival"
if {!$propagated} {
  note "The clocks are ideal, so no arrival is reported." ""
  return
}
progress "measuring the clock arrival at [llength [concat {*}[dict values $sinks]]] sinks"
set arrivals {}
set unreached {}
dict for {group pins} $sinks {
  foreach pin $pins {
    set arrival [sink_arrival $pin $clock_name $clock_rise]
    if {$arrival eq ""} {
      lappend unreached [get_full_name $pin]
    } else {
      dict lappend arrivals $group $arrival
    }
  }
}

# Summarize each group and the whole
proc arrival_row {label values reference} {
  set count [llength $values]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set offset [expr {$reference eq "" ? "" : [format %.1f [expr {$mean - $reference}]]}]
  return [list [format "%-20s %7d %9.1f %9.1f %9.1f %9.1f %9s" $label $count $least $mean $most \
                  [expr {$most - $least}] $offset] $least $mean $most]
}

if {![dict exists $arrivals "top registers"]} {
  stop "the clock reaches no register of the top"
}
lassign [arrival_row "top registers" [dict get $arrivals "top registers"] ""] row - top_mean
note "Clock $clock_name, arrival of the rising source edge in ps (mean of early and late)," \
  "offset is a group's mean less that of the top's registers." "" \
  [format "%-20s %7s %9s %9s %9s %9s %9s" group sinks min mean max spread offset]
set all_values {}
set lane_values {}
set sram_values {}
set worst_offset 0.0
foreach group [concat [list "top registers"] [lsort -dictionary [lsearch -all -inline -not [dict keys $arrivals] "top registers"]]] {
  set values [dict get $arrivals $group]
  lassign [arrival_row $group $values $top_mean] row - mean
  note $row
  lappend all_values {*}$values
  if {[string match "*registers" $group] && $group ne "top registers"} {
    lappend lane_values {*}$values
  }
  if {[string match "*SRAMs" $group]} {
    lappend sram_values {*}$values
  }
  set worst_offset [expr {max($worst_offset, abs($mean - $top_mean))}]
}
note ""
lassign [arrival_row "all lane registers" $lane_values $top_mean] row
note $row
lassign [arrival_row "all SRAMs" $sram_values $top_mean] row
note $row
lassign [arrival_row "all sinks" $all_values $top_mean] row least mean most
note $row ""

note "unreached sinks: [llength $unreached]" {*}[lrange $unreached 0 49]
note ""

dict set figures clock_sinks [llength $all_values]
dict set figures clock_unreached_sinks [llength $unreached]
dict set figures clock_insertion_min_ps [format %.1f $least]
dict set figures clock_insertion_mean_ps [format %.1f $mean]
dict set figures clock_insertion_max_ps [format %.1f $most]
dict set figures clock_skew_ps [format %.1f [expr {$most - $least}]]
dict set figures clock_worst_group_offset_ps [format %.1f $worst_offset]
