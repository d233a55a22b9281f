# Lane constraints

set_units -time ps -capacitance fF

# Clock
if {$lane_mode eq "shift"} {
  set lane_clock scan_clk
  create_clock -name scan_clk -period 10000 [get_ports clk]
} else {
  set lane_clock core_clk
  create_clock -name core_clk -period 1176 [get_ports clk]
}
set_clock_uncertainty -setup 35 [get_clocks $lane_clock]
set_clock_uncertainty -hold 8 [get_clocks $lane_clock]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks $lane_clock]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAMs by 10% because their Liberty is a typical view only
# Their setup and hold times grow by 10% as well, so the early derate of the checks is above one.
set lane_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $lane_srams
set_timing_derate -late -cell_delay 1.10 $lane_srams
set_timing_derate -early -cell_check 1.10 $lane_srams
set_timing_derate -late -cell_check 1.10 $lane_srams

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Modes
# The collars take the SRAMs from the bist_active register of the lane control, which follows
# bist_en once the lane has drained, so the memory test mode is held on that register's output.
# The flop has only an inverted output.
set lane_collar_select {}
foreach register [all_registers -cells] {
  if {[string match *bist_active* [get_full_name $register]]} {
    lappend lane_collar_select {*}[get_pins -of_objects $register -filter "direction == output"]
  }
}
if {[llength $lane_collar_select] != 1} {
  error "expected one bist_active register output, found [llength $lane_collar_select]"
}
set lane_collar_inverted [string match *QN [get_full_name $lane_collar_select]]

switch $lane_mode {
  func {
    # Hold scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Keep the SRAMs on the functional path
    set_case_analysis [expr {$lane_collar_inverted ? 1 : 0}] $lane_collar_select
  }
  mbist {
    # Hold scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Hand the SRAMs to the collars
    set_case_analysis [expr {$lane_collar_inverted ? 0 : 1}] $lane_collar_select
  }
  shift {
    # Hold scan shift on at the scan flops
    # Every clock gate's test enable is scan_en too, and OpenSTA passes no clock edge through a
    # gate whose test enable is held at 1. So the constant goes on the scan flops' SE pins, not on
    # the port, and the gates stay free, so that the registers behind them are clocked and timed.
    # A netlist from before scan insertion has no scan flop, and there the port is held.
    set lane_scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
      -filter "lib_pin_name == SE"]
    if {[llength $lane_scan_enables]} {
      set_case_analysis 1 $lane_scan_enables
    } else {
      set_case_analysis 1 [get_ports scan_en]
    }
  }
  default {
    error "unknown lane mode $lane_mode"
  }
}

# Port budgets
# Every port has a register at the boundary, and the top places a pipeline station next to the
# pins, so one budget holds for all eight lanes.
if {$lane_mode eq "shift"} {
  set lane_port_max 4000
} else {
  set lane_port_max 300
}
set lane_port_min 0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $lane_clock]
set_input_delay {*}$outside -max $lane_port_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min $lane_port_min [all_inputs -no_clocks]
set_output_delay {*}$outside -max $lane_port_max [all_outputs]
set_output_delay {*}$outside -min $lane_port_min [all_outputs]
