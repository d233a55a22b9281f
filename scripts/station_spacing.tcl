# Pipeline station spacing
#
# Run from the repository root:
#   openroad -no_init -no_splash -threads 4 -exit scripts/station_spacing.tcl
# Optional environment: STATION_SPACING_DIR (work folder, default build/cmd_top/station_spacing),
# STATION_SPACING_VT (L, R or SL, default L).

set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set work_dir build/cmd_top/station_spacing
if {[info exists ::env(STATION_SPACING_DIR)]} {
  set work_dir $::env(STATION_SPACING_DIR)
}
set vt L
if {[info exists ::env(STATION_SPACING_VT)]} {
  set vt $::env(STATION_SPACING_VT)
}
set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
file mkdir $work_dir

# Hop budget
# A hop runs from one station's flop through the repeated wire into the next station, whose
# two-entry slice puts up to three gates ahead of its flops (the ready and skid-valid decode).
set period 1176
set setup_uncertainty 35
set repeater_count 12
set probe_first 3
set probe_last 9
set channel_layers {M2 M3 M4 M5 M6 M7}
set repeater_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set segment_lengths {25 50 75 100 125 150 200 250 300}

# Read the kit at the slow corner
source $platform_dir/liberty_suppressions.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
foreach group {AO_${vt_name}_SS_nldm_211120.lib.gz INVBUF_${vt_name}_SS_nldm_220122.lib.gz
               OA_${vt_name}_SS_nldm_211120.lib.gz SIMPLE_${vt_name}_SS_nldm_211120.lib.gz
               SEQ_${vt_name}_SS_nldm_220123.lib} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
}

# Write the hop netlist
# A scan flop launches into a chain of repeaters, and three gates and a scan flop capture.
set cell_suffix _ASAP7_75t_$vt
set netlist [file join $work_dir repeated_wire.v]
set out [open $netlist w]
puts $out "// Repeated wire hop, written by scripts/station_spacing.tcl"
puts $out "module repeated_wire (input clk, input scan_en, input scan_in, input side_high, input side_low, output capture_q);"
for {set i 0} {$i <= $repeater_count} {incr i} {
  puts $out "  wire wire_$i;"
}
puts $out "  wire gate_0, gate_1, gate_2;"
puts $out "  SDFHx1$cell_suffix launch (.CLK(clk), .D(capture_q), .SE(scan_en), .SI(scan_in), .QN(wire_0));"
for {set i 0} {$i < $repeater_count} {incr i} {
  puts $out "  BUFx4f$cell_suffix repeater_$i (.A(wire_$i), .Y(wire_[expr {$i + 1}]));"
}
puts $out "  AND2x2$cell_suffix receive_0 (.A(wire_$repeater_count), .B(side_high), .Y(gate_0));"
puts $out "  OR2x2$cell_suffix receive_1 (.A(gate_0), .B(side_low), .Y(gate_1));"
puts $out "  AO21x1$cell_suffix receive_2 (.A1(gate_1), .A2(side_high), .B(side_low), .Y(gate_2));"
puts $out "  SDFHx1$cell_suffix capture (.CLK(clk), .D(gate_2), .SE(scan_en), .SI(scan_in), .QN(capture_q));"
puts $out "endmodule"
close $out

read_verilog $netlist
link_design repeated_wire

set longest [expr {[lindex $segment_lengths end] * ($repeater_count + 2) + 100}]
initialize_floorplan -die_area [list 0 0 $longest 20] -core_area [list 0 0 $longest 20] \
  -site asap7sc7p5t
source $platform_dir/setRC.tcl

# Constrain as the top's functional mode
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports side_high]
set_case_analysis 0 [get_ports side_low]
set_input_delay 0 -clock core_clk [get_ports scan_in]

# Place one hop
# The repeaters stand one segment apart, and the gates and the capture flop sit at the last one.
proc place_hop {segment} {
  global repeater_count
  set y 10
  place_inst -name launch -location [list 10 $y] -status PLACED
  for {set i 0} {$i < $repeater_count} {incr i} {
    place_inst -name repeater_$i -location [list [expr {10 + ($i + 1) * $segment}] $y] -status PLACED
  }
  set x_end [expr {10 + ($repeater_count + 1) * $segment}]
  foreach name {receive_0 receive_1 receive_2 capture} {
    place_inst -name $name -location [list $x_end $y] -status PLACED
    set x_end [expr {$x_end + 1}]
  }
}

# Take the slower edge between two repeater inputs
proc stage_span {from to} {
  set span 0
  foreach edge {rise fall} {
    set from_arrival [get_property [get_pins $from] arrival_max_$edge]
    set to_arrival [get_property [get_pins $to] arrival_max_$edge]
    set span [expr {max($span, $to_arrival - $from_arrival)}]
  }
  return $span
}

proc sweep_layer {layer} {
  global repeater_sizes segment_lengths repeater_count probe_first probe_last cell_suffix
  set best {}
  foreach size $repeater_sizes {
    for {set i 0} {$i < $repeater_count} {incr i} {
      replace_cell repeater_$i $size$cell_suffix
    }
    foreach segment $segment_lengths {
      place_hop $segment
      set_wire_rc -signal -layer $layer
      estimate_parasitics -placement
      report_checks > /dev/null
      set span [stage_span repeater_$probe_first/A repeater_$probe_last/A]
      set length [expr {($probe_last - $probe_first) * $segment}]
      set ps_per_um [expr {$span / $length}]
      puts [format "  %-3s %-8s segment %4d um  stage %6.1f ps  %6.4f ps/um" \
              $layer $size $segment [expr {$span / ($probe_last - $probe_first)}] $ps_per_um]
      if {$best eq {} || $ps_per_um < [dict get $best ps_per_um]} {
        set best [dict create size $size segment $segment ps_per_um $ps_per_um]
      }
    }
  }
  return $best
}

# Sweep each layer
# The repeated wire's delay per length, with the 5% late derate, is taken at the best repeater
# size and spacing. The hop then sets that spacing, and its slack gives the length that still
# meets setup: L = L0 + slack / delay_per_um.
set report [open [file join $work_dir station_spacing.txt] w]
puts $report "# Repeated wire at SS (0.63 V, 100 C), ${vt_name}, 5% late derate, written by scripts/station_spacing.tcl"
puts $report [format "# %-5s %-8s %10s %12s %12s %14s %14s" layer repeater segment_um delay_ps_um speed_um_ps hop_overhead_ps hop_length_um]
foreach layer $channel_layers {
  puts "station spacing: sweeping $layer"
  set best [sweep_layer $layer]
  set size [dict get $best size]
  set segment [dict get $best segment]
  set ps_per_um [dict get $best ps_per_um]
  for {set i 0} {$i < $repeater_count} {incr i} {
    replace_cell repeater_$i $size$cell_suffix
  }
  place_hop $segment
  set_wire_rc -signal -layer $layer
  estimate_parasitics -placement

  set hop_length [expr {($repeater_count + 1) * $segment}]
  set slack [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
  set reach [expr {$hop_length + $slack / $ps_per_um}]
  set overhead [expr {$period - $setup_uncertainty - $hop_length * $ps_per_um - $slack}]
  puts [format "station spacing: %s best %s every %d um, %.4f ps/um, hop of %.0f um has %.1f ps slack, reach %.0f um" \
          $layer $size $segment $ps_per_um $hop_length $slack $reach]
  puts $report [format "  %-5s %-8s %10d %12.4f %12.3f %14.1f %14.0f" \
                  $layer $size $segment $ps_per_um [expr {1.0 / $ps_per_um}] $overhead $reach]
}
close $report
puts "station spacing: results in [file join $work_dir station_spacing.txt]"
