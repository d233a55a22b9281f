# Top hold swaps on the ECO's saved database, at SS and FF
#
# The ECO stage (flow/top/eco.tcl) places its hold cells on the route stage's extraction and then
# routes the whole top again, so the hold that sign-off reads comes from wires that the cells'
# placement never saw. In top build 6 on lane build 10's views, the first ECO's extraction read
# -19.8 ps at SS on one scan stitch and -7.1 ps on a scan input, which the search at FF alone had
# not seen; once the search took SS too, the cells went in on the old wires and the new routing
# moves hold by several picoseconds again. This stage times final.odb on the ECO's own extraction
# (final.spef) at both corners, and lifts the endpoints under 0 ps by the swaps of the threshold
# voltage ECO (flow/top/vt.tcl), and a lane's input pin under 12 ps likewise: a path's data cells to the R flavour, or a BUFx2 or BUFx4 to the
# hold buffer of its width where its routed wires still land on the hold buffer's pins. A swap
# keeps each cell's outline and pins, so nothing is routed again and the extraction stands. Each
# swap is kept only if it takes no hold path further below the floor of 2 ps and leaves setup at SS
# at or above 5 ps or where it was. The helpers are vt.tcl's own procedures, read from that file.
#
# final.odb, final.def and final.v are written again only when a swap was kept. reports/hold_swaps.txt
# says what the stage did, and is written last, so that make sees it newer than final.odb.

set top_corners {ss ff}
source flow/top/settings.tcl
read_db $top_build/final.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc progress {message} {
  puts "hold swaps [clock format [clock seconds] -format %H:%M:%S] $message"
}

# The swap helpers of flow/top/vt.tcl, its procedures only
set handle [open flow/top/vt.tcl r]
set chunk ""
set procs 0
foreach line [split [read $handle] "\n"] {
  append chunk $line "\n"
  if {[info complete $chunk]} {
    if {[regexp {^proc } $chunk]} {
      eval $chunk
      incr procs
    }
    set chunk ""
  }
}
close $handle
foreach name {vt_twin hold_twin hold_shortfall path_cells copy_paths flavour_count} {
  if {[info procs $name] eq ""} {
    error "flow/top/vt.tcl no longer defines $name"
  }
}
set vt_setup_margin 5
set vt_hold_floor 2

# Time the saved top as the ECO stage did at its end
# The SL flavour is in the database since the ECO's swaps; its timing views are read here.
foreach corner $top_corners {
  set tag [dict get {ss SS ff FF} $corner]
  foreach group {AO_SLVT_@_nldm_211120.lib.gz INVBUF_SLVT_@_nldm_220122.lib.gz
                 OA_SLVT_@_nldm_211120.lib.gz SIMPLE_SLVT_@_nldm_211120.lib.gz
                 SEQ_SLVT_@_nldm_220123.lib} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list @ $tag] $group]
  }
}
# Read the constraints on the extracted wires, as the ECO stage and sign-off do
# The port delays take their reference register from the clock arrivals when the constraints
# are read. Read before the parasitics, they took it from unannotated wires, and the ports'
# hold paths read up to 7.7 ps worse at FF than in the ECO stage and at sign-off.
set ::clock_tree_built 1
foreach corner $top_corners {
  read_spef -corner $corner $top_build/final.spef
}
read_top_sdc
foreach corner $top_corners {
  read_spef -corner $corner $top_build/final.spef
}
# Hold with scan_en free, and setup without the shift paths, as in vt.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set scan_pins [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI"]
if {[llength $scan_pins]} {
  set_false_path -setup -to $scan_pins
}

proc report_timing_now {step} {
  set line [format "%s: setup at ss %.1f ps, hold at ff %.1f ps, hold at ss %.1f ps" $step \
    [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min] [sta::worst_slack -corner ss -min]]
  progress $line
  return $line
}
set summary [list [report_timing_now "saved by the ECO, on final.spef"]]

# Floors
# An endpoint inside the top is lifted to 0 ps, a lane's input pin to the ECO's lane pin floor of
# 12 ps (flow/top/hold_buffers.tcl says why).
set lane_pin_floor 12
proc endpoint_floor {pin} {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if {$iterm ne "NULL" && $iterm ne "" && [[[$iterm getInst] getMaster] isBlock]} {
    return $::lane_pin_floor
  }
  return 0
}

set vt_setup [sta::worst_slack -corner ss -max]
set vt_hold [hold_shortfall $vt_hold_floor]
set swaps [dict create hold 0 hold_buffer 0]
for {set pass 1} {$pass <= 4} {incr pass} {
  set paths {}
  foreach path [copy_paths [find_timing_paths -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $lane_pin_floor]] {
    if {[get_property [lindex $path 0] slack_min] < [endpoint_floor [lindex $path 0]]} {
      lappend paths $path
    }
  }
  progress [format "hold pass %d, %d endpoints under their floor at ss or ff, %.1f ps short of %.0f ps in all" \
    $pass [llength $paths] $vt_hold $vt_hold_floor]
  set gained 0
  foreach path $paths {
    lassign $path endpoint points
    set floor [endpoint_floor $endpoint]
    foreach inst [path_cells $points] {
      foreach kind {flavour buffer} {
        set slack [get_property $endpoint slack_min]
        if {$slack >= $floor} {
          break
        }
        set twin [expr {$kind eq "flavour" ? [vt_twin $inst R] : [hold_twin $inst]}]
        if {$twin eq "NULL"} {
          continue
        }
        set master [$inst getMaster]
        $inst swapMaster $twin
        set setup [sta::worst_slack -corner ss -max]
        set hold [hold_shortfall $vt_hold_floor]
        set gain [expr {[get_property $endpoint slack_min] - $slack}]
        if {$setup < min($vt_setup, $vt_setup_margin) - 0.01 || $hold > $vt_hold + 0.01 || $gain < 0.1} {
          $inst swapMaster $master
          continue
        }
        set vt_setup $setup
        set vt_hold $hold
        incr gained
        dict incr swaps [expr {$kind eq "buffer" ? "hold_buffer" : "hold"}]
        progress [format "  %s %s to %s: %s %+.1f ps, worst setup %.1f ps" [$inst getName] \
          [$master getName] [$twin getName] [get_full_name $endpoint] $gain $vt_setup]
      }
    }
  }
  if {!$gained} {
    break
  }
}
# Slow the launching register of what is left
# A path from one scan flop straight into the next one's SI has no data cell to swap, so the
# launching register itself goes to the R flavour where setup allows it.
dict set swaps launch 0
foreach path [copy_paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $lane_pin_floor]] {
  lassign $path endpoint points
  set slack [get_property $endpoint slack_min]
  if {$slack >= [endpoint_floor $endpoint]} {
    continue
  }
  set start [lindex $points 0 0]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set twin [vt_twin $inst R]
  if {$twin eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  $inst swapMaster $twin
  set setup [sta::worst_slack -corner ss -max]
  set hold [hold_shortfall $vt_hold_floor]
  set gain [expr {[get_property $endpoint slack_min] - $slack}]
  if {$setup < min($vt_setup, $vt_setup_margin) - 0.01 || $hold > $vt_hold + 0.01 || $gain < 0.1} {
    $inst swapMaster $master
    continue
  }
  set vt_setup $setup
  set vt_hold $hold
  dict incr swaps launch
  progress [format "  %s %s to %s: %s %+.1f ps, worst setup %.1f ps" [$inst getName] \
    [$master getName] [$twin getName] [get_full_name $endpoint] $gain $vt_setup]
}
set kept [expr {[dict get $swaps hold] + [dict get $swaps hold_buffer] + [dict get $swaps launch]}]
lappend summary "swaps $swaps" [report_timing_now "after the swaps"]
foreach path [copy_paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $lane_pin_floor]] {
  set endpoint [lindex $path 0]
  if {[get_property $endpoint slack_min] < [endpoint_floor $endpoint]} {
    lappend summary [format "left under its floor of %d ps: %s %.1f ps" [endpoint_floor $endpoint] \
      [get_full_name $endpoint] [get_property $endpoint slack_min]]
  }
}

if {$kept} {
  write_db $top_build/final.odb.part
  write_def $top_build/final.def
  write_verilog $top_build/final.v
  file rename -force $top_build/final.odb.part $top_build/final.odb
  progress "wrote $top_build/final.odb, final.def and final.v with $kept swaps"
} else {
  progress "no swap kept; the database is left as it is"
}
set handle [open $top_build/reports/hold_swaps.txt w]
puts $handle "# Hold swaps on the ECO's saved database, written by flow/top/hold_swaps.tcl"
puts $handle [join $summary "\n"]
close $handle
