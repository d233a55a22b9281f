# Top timing ECO by cell swaps on the routed database (TOP_ECO_REPAIR = vt)
#
# Sourced by flow/top/eco.tcl once the routed top is timed on the route stage's extraction.
# The ECO modes that insert or resize cells time every net they change without its wire (the
# resizer's EST-0027), and their incremental detailed routing did not converge on build 4. A swap
# between the L, R and SL flavours of one cell keeps its outline and pins, so the routed wires and
# their extraction stand as they are and every swap is judged on the routed parasitics:
# - setup: the cells of the failing paths at SS go to SL, the slowest stage first;
# - slew: the drivers of pins over their limit at SS go to SL;
# - hold: the data cells of the failing paths at FF go to R, and a BUFx2 or BUFx4 among them may
#   become the hold buffer HB2xp67 or HB4xp67 of the same width where its routed wires still land
#   on the hold buffer's pins.
# Each swap is kept only if it does not take the worst setup slack at SS below where it was or
# below the margin, and does not take any hold path further below the hold floor of 2 ps. Nothing
# is routed again: a first version routed the nets of four hold buffers again, and the detailed
# router's first pass over the whole top took 16 minutes and left 307 markers, so it was stopped. The helpers
# follow the lane's threshold voltage ECO (flow/lane/eco.tcl); the top also swaps cells to slower
# flavours for hold and to hold buffers.

set vt_setup_margin 5
set vt_hold_floor 2

# Load the SL flavour
# The top is synthesized and placed with L and R cells only, so its database and timer lack SL.
set db [ord::get_db]
if {[$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach corner $top_corners {
  set tag [dict get {ss SS ff FF} $corner]
  foreach group {AO_SLVT_@_nldm_211120.lib.gz INVBUF_SLVT_@_nldm_220122.lib.gz
                 OA_SLVT_@_nldm_211120.lib.gz SIMPLE_SLVT_@_nldm_211120.lib.gz
                 SEQ_SLVT_@_nldm_220123.lib} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list @ $tag] $group]
  }
}
foreach corner $top_corners {
  read_spef -corner $corner $top_build/route.spef
}

# Time setup and hold in one view
# Hold is judged with scan_en free, so that shift paths count, as in the other modes. Setup
# from scan_en and into the scan inputs is then timed at the core clock only because scan_en is
# free; sign-off times those paths in shift mode at 100 MHz, so they are left out of setup here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set scan_pins [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI"]
if {[llength $scan_pins]} {
  set_false_path -setup -to $scan_pins
}
progress [format "vt: %d scan inputs left out of setup; setup at ss %.1f ps, hold at ff %.1f ps" \
  [llength $scan_pins] [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]

proc master_outline {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    lappend pins [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] {*}[lsort $pins]]
}

# The same cell in another flavour, with the same outline and pins, or NULL
proc vt_twin {inst flavour} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavour" name] ||
      $name eq [$master getName]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [master_outline $twin] ne [master_outline $master]} {
    return NULL
  }
  return $twin
}

# The hold buffer of the same width as a buffer, or NULL
# A hold buffer's pins differ from the buffer's. The swap is taken only where each routed pin's
# access point, with half an M1 width around it, lies inside a shape of the same pin of the hold
# buffer on the same layer, so that the routed wires still land on the pins and nothing is routed
# again. On build 4 the BUFx2 buffers' access points lie inside HB2xp67's pins, and the BUFx4
# buffers' output access point lies outside HB4xp67's output pin.
proc pin_holds_point {mterm layer x y} {
  set half 9
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      if {[$box xMin] <= $x - $half && $x + $half <= [$box xMax] &&
          [$box yMin] <= $y - $half && $y + $half <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

proc hold_twin {inst} {
  set master [$inst getMaster]
  if {![regexp {^BUFx(2|4)_ASAP7_75t_(L|R|SL)$} [$master getName] -> size]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_R]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set mterm [$twin findMTerm [[$iterm getMTerm] getName]]
    set points [$iterm getPrefAccessPoints]
    if {$mterm eq "NULL" || ![llength $points]} {
      return NULL
    }
    foreach point $points {
      lassign [$point getPoint] x y
      if {![pin_holds_point $mterm [$point getLayer] $x $y]} {
        return NULL
      }
    }
  }
  return $twin
}

proc hold_shortfall {floor} {
  set total 0.0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
    set total [expr {$total + $floor - [get_property $path slack]}]
  }
  return $total
}

# Swap a cell, and undo the swap if it harms timing; the reason for an undone swap is returned
proc try_swap {inst twin} {
  global vt_hold_floor vt_setup_margin vt_setup vt_hold
  set master [$inst getMaster]
  $inst swapMaster $twin
  set setup [sta::worst_slack -corner ss -max]
  set hold [hold_shortfall $vt_hold_floor]
  if {$setup < min($vt_setup, $vt_setup_margin) - 0.01} {
    $inst swapMaster $master
    return [format "worst setup would fall to %.1f ps" $setup]
  }
  if {$hold > $vt_hold + 0.01} {
    $inst swapMaster $master
    return [format "hold below %.1f ps would fall short by %.2f ps more" $vt_hold_floor [expr {$hold - $vt_hold}]]
  }
  set vt_setup $setup
  set vt_hold $hold
  return ""
}

# The cells that drive a path's pins, each with its stage delay, the slowest first
proc path_cells {points} {
  set cells {}
  set previous ""
  foreach point $points {
    lassign $point pin arrival
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![[$inst getMaster] isBlock]} {
        lappend cells [list $inst [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lmap item [lsort -real -decreasing -index 1 $cells] {lindex $item 0}]
}

# Copy a set of paths out, since a later timing query frees them
proc copy_paths {paths} {
  return [lmap path $paths {
    list [get_property $path endpoint] [lmap point [get_property $path points] {
      list [get_property $point pin] [get_property $point arrival]
    }]
  }]
}

proc slew_violators {corner} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -scenes $corner -max_count 100000
  set report [utl::redirectStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins [sta::find_pin $name]
    }
  }
  return [lsort -unique $pins]
}

proc driver_of {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return NULL
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

proc flavour_count {block} {
  set counts [dict create L 0 R 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  return $counts
}

set vt_setup [sta::worst_slack -corner ss -max]
set vt_hold [hold_shortfall $vt_hold_floor]
progress [format "vt: cells by flavour before the swaps: %s" [flavour_count $block]]
progress [format "vt: hold floor %.1f ps, hold paths below it fall short by %.1f ps in all" $vt_hold_floor $vt_hold]
set swaps [dict create setup 0 slew 0 hold 0 hold_buffer 0]
set tried [dict create]

# Setup: the failing paths' cells to SL
for {set pass 1} {$pass <= 6} {incr pass} {
  set paths [copy_paths [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $vt_setup_margin]]
  progress [format "vt: setup pass %d, %d endpoints below %g ps, worst %.1f ps" $pass [llength $paths] \
    $vt_setup_margin $vt_setup]
  set gained 0
  foreach path $paths {
    lassign $path endpoint points
    foreach inst [path_cells $points] {
      set slack [get_property $endpoint slack_max]
      if {$slack >= $vt_setup_margin} {
        break
      }
      if {[dict exists $tried $inst]} {
        continue
      }
      dict set tried $inst 1
      set twin [vt_twin $inst SL]
      if {$twin eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      set refusal [try_swap $inst $twin]
      if {$refusal ne ""} {
        progress "vt:   [$inst getName] $master kept: $refusal"
        continue
      }
      set gain [expr {[get_property $endpoint slack_max] - $slack}]
      if {$gain < 0.1} {
        $inst swapMaster [$db findMaster $master]
        set vt_setup [sta::worst_slack -corner ss -max]
        set vt_hold [hold_shortfall $vt_hold_floor]
        continue
      }
      incr gained
      dict incr swaps setup
      progress [format "vt:   %s %s to SL: %s %+.1f ps, worst setup %.1f ps" [$inst getName] $master \
        [get_full_name $endpoint] $gain $vt_setup]
    }
  }
  if {!$gained || $vt_setup >= $vt_setup_margin} {
    break
  }
}

# Slew: the drivers of pins over their limit at SS to SL
# SS gives the highest slew of the three corners on every pin that sign-off listed.
set pins [slew_violators ss]
progress "vt: [llength $pins] pins over their slew limit at ss"
set drivers [lsort -unique [lmap pin $pins {
  set inst [driver_of $pin]
  expr {$inst eq "NULL" ? [continue] : $inst}
}]]
foreach inst $drivers {
  set twin [vt_twin $inst SL]
  if {$twin eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  set refusal [try_swap $inst $twin]
  if {$refusal ne ""} {
    progress "vt:   [$inst getName] $master kept: $refusal"
    continue
  }
  dict incr swaps slew
}
progress "vt: [llength [slew_violators ss]] pins over their slew limit at ss after [dict get $swaps slew] driver swaps"

# Hold: the failing paths' data cells to R, or to a hold buffer
set hold_buffers {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set paths [copy_paths [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0]]
  progress [format "vt: hold pass %d, %d endpoints below 0 ps at ff, %.1f ps short of the floor in all" \
    $pass [llength $paths] $vt_hold]
  set gained 0
  foreach path $paths {
    lassign $path endpoint points
    foreach inst [path_cells $points] {
      foreach kind {flavour buffer} {
        set slack [get_property $endpoint slack_min]
        if {$slack >= 0} {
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
        if {$kind eq "buffer"} {
          dict incr swaps hold_buffer
          lappend hold_buffers $inst
        } else {
          dict incr swaps hold
        }
        progress [format "vt:   %s %s to %s: %s %+.1f ps, worst setup %.1f ps" [$inst getName] \
          [$master getName] [$twin getName] [get_full_name $endpoint] $gain $vt_setup]
      }
    }
  }
  if {!$gained} {
    break
  }
}
progress [format "vt: swaps %s; cells by flavour after: %s" $swaps [flavour_count $block]]

set_case_analysis 0 [get_ports scan_en]
