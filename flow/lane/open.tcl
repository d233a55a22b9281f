# Lane stage setup

source [file join [file dirname [info script]] settings.tcl]

set lane_root [file normalize [file join [file dirname [info script]] ../..]]
set lane_build $::env(LANE_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

proc progress {message} {
  puts "lane [clock format [clock seconds] -format %H:%M:%S] $message"
}

# Read the physical views for a stage that starts from a netlist
proc read_lane_lefs {} {
  global platform_dir lane_flavours lane_macros
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $lane_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $flavour 0 end-2]_1x_220121a.lef
  }
  foreach macro $lane_macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Read the slow and fast Liberty views
# The standard cells come first, so that their ps and fF are the session's units.
proc read_lane_libraries {} {
  global lib_dir lane_flavours lane_macros platform_dir
  source $platform_dir/liberty_suppressions.tcl
  # The kit's fast RVT library models XOR and half adder arcs apart from the slow one, so
  # OpenSTA warns about each, yet it still times those cells with their fast delays.
  suppress_message STA 1111
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach flavour $lane_flavours {
      foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] name date
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${name}_${flavour}_${tag}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    foreach macro $lane_macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# Open the database of the stage before
proc open_lane_stage {previous} {
  global lane_build platform_dir lane_min_layer lane_max_layer lane_dont_use
  progress "reading $previous.odb"
  read_lane_libraries
  read_db $lane_build/$previous.odb
  set_dont_use $lane_dont_use
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $lane_min_layer-$lane_max_layer -clock $lane_min_layer-$lane_max_layer
}

# Read the constraints of one mode
# OpenSTA only warns when a name matches nothing, so any warning while reading stops the stage.
proc read_lane_constraints {mode} {
  global lane_root
  progress "reading constraints of mode $mode"
  utl::redirectStringBegin
  set failed [catch {read_sdc $lane_root/constraints/cmd_lane_$mode.sdc} message]
  set report [utl::redirectStringEnd]
  puts -nonewline $report
  if {$failed} {
    error "constraints of mode $mode: $message"
  }
  if {[regexp {WARNING|ERROR} $report]} {
    error "constraints of mode $mode name objects that do not exist or are not accepted"
  }
}

# Free the mode pins for the flow
# The flow times all three modes at once on core_clk, so that repair also sees the BIST and
# scan shift paths.
proc free_lane_modes {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis $::lane_collar_select
}

# Check that every endpoint is constrained and every input and output has a delay
proc check_lane_timing_setup {{mode func}} {
  utl::redirectStringBegin
  check_setup -verbose
  set report [utl::redirectStringEnd]
  set open {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend open $name
    } elseif {[string trim $line] ne "" && ![regexp {unconstrained endpoint} $line]} {
      puts $line
      lappend open $line
    }
  }
  foreach name [lrange $open 0 49] {
    puts "  unconstrained: $name"
  }
  if {[llength $open]} {
    error "check_setup found [llength $open] unconstrained or unclocked objects in mode $mode"
  }
  progress "check_setup is clean in mode $mode"
}

# Check that every macro is fixed inside the core, on the grid, and clear of the others
proc check_lane_macros {block} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  foreach fault $faults {
    puts "macro placement: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro placement faults"
  }
  progress "[expr {[llength $boxes] / 2}] macros placed legally"
}

# Check that every supply pin is on its net and that each net's grid is in one piece
# The grid check takes in the cells only once they sit on their rows (full), checks the grid
# alone before that (floorplan), and is left out where a stage only added cells (none).
proc check_lane_supplies {block grid} {
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {$grid eq "full"} {
      check_power_grid -net $net
    } elseif {$grid eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    }
  }
  progress "every supply pin is connected"
}

# Write to a temporary name first, so that a stage that stops leaves no database for make to trust.
proc save_lane_stage {name} {
  global lane_build
  write_db $lane_build/$name.odb.part
  file rename -force $lane_build/$name.odb.part $lane_build/$name.odb
  progress "wrote $lane_build/$name.odb"
}
