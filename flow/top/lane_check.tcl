# Lane abstract check

# Compare the lanes' master with the sign-off's lane LEF
# Sign-off compares the layout's lane abstract with the LEF that signoff/cmd_top.toml names. A top
# database that outlived a lane rebuild keeps the old abstract and was routed around the old
# obstructions (top build 4 met lane build 8's 36 nm higher ones in 7 spacing markers), so the
# stage stops instead of going on.
proc master_shape {master} {
  set pins [lsort [lmap mterm [$master getMTerms] {
    list [$mterm getName] [lsort [lmap mpin [$mterm getMPins] {
      lsort [lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    }]]
  }]]
  set obstructions [lsort [lmap box [$master getObstructions] {
    list [expr {[$box getTechLayer] eq "NULL" ? "" : [[$box getTechLayer] getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  return [list [$master getWidth] [$master getHeight] $pins $obstructions]
}

proc check_lane_abstract {build} {
  set configuration [open signoff/cmd_top.toml]
  set text [read $configuration]
  close $configuration
  if {![regexp {\nname = "cmd_lane"\nlef = "([^"]+)"} $text -> signoff_lef]} {
    error "signoff/cmd_top.toml names no LEF for cmd_lane"
  }
  if {![file isfile $signoff_lef]} {
    error "the sign-off's lane LEF $signoff_lef is missing"
  }
  set copy $build/cmd_lane_signoff.lef
  file copy -force $signoff_lef $copy
  read_lef -library $copy
  set reference [[[ord::get_db] findLib cmd_lane_signoff] findMaster cmd_lane]
  if {$reference eq "NULL"} {
    error "$signoff_lef holds no cmd_lane"
  }
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne "cmd_lane" || $master eq $reference} {
      continue
    }
    if {[master_shape $master] ne [master_shape $reference]} {
      error "[$inst getName] has a cmd_lane abstract that differs from $signoff_lef: rebuild the top from the floorplan on the current lane views"
    }
    incr checked
  }
  if {$checked != 8} {
    error "expected 8 cmd_lane instances, found $checked"
  }
  odb::dbMaster_destroy $reference
  puts "lane check: the 8 lanes' abstract matches $signoff_lef"
}
