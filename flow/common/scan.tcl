# Scan flop swap and stitching

# Return the scan twin of a flop master, or an empty string for a cell that is no flop
# ASAP7's SDFH flops have only an inverted output, like the DFFHQN cells that synthesis maps to.
proc scan_twin {master} {
  set name [$master getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  if {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $name]} {
    error "scan: $name has no scan twin"
  }
  return ""
}

# Replace every flop by its scan twin, keep its name and nets, and connect its enable
proc swap_scan_flops {block enable_port} {
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# Order one half of a stripe as a serpentine through bands of rows
proc serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row $x $flop]
  }
  set ordered {}
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {!$upward} {
    set rows [lreverse $rows]
  }
  set rightward 1
  foreach row $rows {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 $keyed $row]]
    if {!$rightward} {
      set members [lreverse $members]
    }
    foreach item $members {
      lappend ordered [lindex $item 2]
    }
    set rightward [expr {!$rightward}]
  }
  return $ordered
}

# Stitch the scan flops into chains by location
# Each chain takes a vertical stripe with an equal share of the flops, climbs its left half and
# comes down its right half, so that it starts and ends near the pins on the bottom edge. Each
# scan output is driven by a buffer of its own from the last flop.
proc stitch_scan_chains {block chains in_port out_port buffer_master report} {
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(2.16 * $dbu)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total scan flops for $chains chains"
  }

  set file [open $report w]
  set first 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set stripe [lmap item [lrange $flops $first [expr {$first + $length - 1}]] {lindex $item 1}]
    incr first $length
    set half [expr {($length + 1) / 2}]
    set order [concat \
      [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $stripe $half end] $band 0]]

    # Link the flops
    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      error "scan: port $in_port\[$chain\] has no net"
    }
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $output connect $previous
      }
      puts $file "$chain [$flop getName]"
    }

    # Drive the scan output
    set port [$block findBTerm "$out_port\[$chain\]"]
    set old_net [$port getNet]
    set net [odb::dbNet_create $block "${out_port}_${chain}_driven"]
    $port connect $net
    set buffer [odb::dbInst_create $block $buffer_master "${out_port}_${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + $dbu}]
    $buffer setPlacementStatus PLACED
    remove_dead_tie $old_net
    lappend lengths $length
  }
  close $file
  return $lengths
}

# Remove a constant net left without loads, and its tie cell
proc remove_dead_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
