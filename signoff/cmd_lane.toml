include = "signoff/cmd_lane.limits.toml"
design = "designs/cmd_lane.json"

[files]
synth = "build/cmd_lane/synth.v"
odb = "build/cmd_lane/final.odb"
gds = "build/cmd_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmd_lane_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cmd_lane_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmd_lane_shift.sdc"]

# Port budgets, one set for all eight instances
# Every lane port is a flop at the boundary, and the top places a station in the channel next to
# every lane's pins, so the outside part of each path is a short wire from or to that station.
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by location after synthesis"

# The committed views that the top is built from equal this build's
# flow/lane/views.tcl writes them from the final database, a session a corner, and make
# lane-views-save copies them to views/.
[[rebuilt]]
committed = "views/cmd_lane.lef"
built = "build/cmd_lane/views/cmd_lane.lef"

[[rebuilt]]
committed = "views/cmd_lane_*.lib"
built = "build/cmd_lane/views/cmd_lane_*.lib"

[[rebuilt]]
committed = "views/cmd_lane_*_clock.txt"
built = "build/cmd_lane/views/cmd_lane_*_clock.txt"

[[goal]]
figure = "bench_out_bits_per_kcycle"
min = 7980

# Runs beyond the design's twelve
# The design's bench already has its twelve runs, so these two stand here. The first raises scan_en
# while the lanes still decode, and every SRAM model checks that its chip enable stays low. The
# second holds m_axis_tready from MBIST cycle 520, while aborted words still fill the output, so
# that a status report is requested behind the waiting MBIST report.
[[extra_bench]]
top = "cmd_top_tb"
files = ["rtl/top/*.sv", "tb/models/cmd_sram_fault_pkg.sv", "tb/cmd_tb_pkg.sv", "tb/cmd_top_tb.sv"]
plusargs = [
  "+test=scan_shift +case=reset +seed=13 +gap_pct=10 +stall_pct=20",
  "+test=mbist_packet +case=bistcfg +seed=14 +stall_pct=95 +report_hold=520",
]
timescale = "1ns/1ps"
