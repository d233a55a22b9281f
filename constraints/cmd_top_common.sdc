# Top constraints

# Clock
if {$top_mode eq "shift"} {
  set top_clock scan_clk
  create_clock -name scan_clk -period 10000 [get_ports clk]
} else {
  set top_clock core_clk
  create_clock -name core_clk -period 1176 [get_ports clk]
}
set_clock_uncertainty -setup 35 [get_clocks $top_clock]
set_clock_uncertainty -hold 8 [get_clocks $top_clock]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks $top_clock]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAMs by 10% where they are seen, because their Liberty is a typical view only.
# They sit inside the lanes, so only a flat netlist of both levels has them.
set top_typical_only [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $top_typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $top_typical_only
  set_timing_derate -late -cell_delay 1.10 $top_typical_only
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Modes
# The BIST controller's bist_en register hands the SRAMs to the collars, so the mode is held on
# its output. Its flop has only an inverted output, so the value is inverted there.
set top_collar_select [get_pins -quiet -of_objects [get_cells -quiet -hierarchical u_mbist_ctrl*bist_en*] \
                         -filter "direction == output"]
if {[llength $top_collar_select] != 1} {
  error "expected one bist_en register in u_mbist_ctrl, found [llength $top_collar_select] outputs"
}
set top_collar_inverted [string match *QN [get_full_name $top_collar_select]]

switch $top_mode {
  func {
    # Hold scan shift off and the BIST controller idle
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis [expr {$top_collar_inverted ? 1 : 0}] $top_collar_select
  }
  mbist {
    # Hold scan shift off and the SRAMs on the collars
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis [expr {$top_collar_inverted ? 0 : 1}] $top_collar_select
  }
  shift {
    # Hold scan shift on at the scan flops
    # Every clock gate's test enable is scan_en too, and OpenSTA passes no clock edge through a
    # gate whose test enable is held at 1. So the constant goes on the scan flops' SE pins, not on
    # the port, and the gates stay free, so that the registers behind them are clocked and timed.
    # A netlist from before scan insertion has no scan flop, and there the port is held.
    set top_scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
      -filter "lib_pin_name == SE"]
    if {[llength $top_scan_enables]} {
      set_case_analysis 1 $top_scan_enables
    } else {
      set_case_analysis 1 [get_ports scan_en]
    }
  }
  default {
    error "unknown top mode $top_mode"
  }
}

# Port budgets
# Budgets count from the mean clock arrival at the top's registers.
# A flat session of both levels reads the lanes' netlists too, and there the mean would take in
# every lane register (about 351 ps of lane insertion each, 90% of all registers), so the budgets
# would count from a lane register. Such a session names the top register nearest the top's own
# mean in ::top_reference_pin (scripts/flat_timing.tcl finds it), and the budgets count from it,
# the same reference as the top's sign-off, where the lanes are abstracts and only the top's own
# registers count.
source /opt/signoff/sdc.tcl
if {[info exists ::top_reference_pin] && $::top_reference_pin ne ""} {
  set outside [list -clock $top_clock -reference_pin [get_pins $::top_reference_pin]]
} else {
  set outside [at_mean_arrival $top_clock]
}

set top_bist_inputs [get_ports bist_*  -filter "direction == input"]
set top_bist_outputs [get_ports bist_* -filter "direction == output"]
set top_other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match bist_* [get_name $port]]} {
    lappend top_other_inputs $port
  }
}
set top_other_outputs {}
foreach port [all_outputs] {
  if {![string match bist_* [get_name $port]]} {
    lappend top_other_outputs $port
  }
}

if {$top_mode eq "shift"} {
  set top_stream_max 4000
  set top_bist_max 4000
} else {
  set top_stream_max 530
  set top_bist_max 600
}

# Streams, scan, reset and the rest
set_input_delay {*}$outside -max $top_stream_max $top_other_inputs
set_input_delay {*}$outside -min 0 $top_other_inputs
set_output_delay {*}$outside -max $top_stream_max $top_other_outputs
set_output_delay {*}$outside -min 0 $top_other_outputs

# BIST mode and status pins
set_input_delay {*}$outside -max $top_bist_max $top_bist_inputs
set_input_delay {*}$outside -min 0 $top_bist_inputs
set_output_delay {*}$outside -max $top_bist_max $top_bist_outputs
set_output_delay {*}$outside -min 0 $top_bist_outputs

# Scan pins outside shift
# The requirements give the scan pins a budget in shift only. In func and mbist the case analysis
# above holds scan_en at 0, so every scan flop's mux passes D: scan_in reaches only the SI pins of
# the chains' first flops, which are then not selected, and scan_out follows a chain's last flop,
# which no functional path reads. The cells' Liberty has a setup check on SI without a condition,
# so the timer would still time the unselected leg. The exception is on setup only, so the ports
# keep their hold checks.
if {$top_mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
