include = ["signoff/cmd_top.limits.toml", "signoff/cmd_top_bumps.toml"]
design = "designs/cmd_top.json"
patience = 4

[files]
synth = "build/cmd_top/synth.v"
odb = "build/cmd_top/final.odb"
gds = "build/cmd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmd_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cmd_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmd_top_shift.sdc"]

# The lane's committed views, which the top is built from; the lane's sign-off compares them with
# the views of the lane's build (its rebuilt check).
[[macro]]
name = "cmd_lane"
lef = "views/cmd_lane.lef"
gds = "build/cmd_lane/final.gds"
lib = { slow = "views/cmd_lane_slow.lib", fast = "views/cmd_lane_fast.lib", typical = "views/cmd_lane_typical.lib" }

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
reason = "scan flops are swapped in and the chains stitched by location after synthesis"

# Scan inputs outside shift
# The top's constraints false-path setup from the scan_in ports in func and mbist, since scan_en is
# held at 0 there and the chains' first flops take D, so the ports count as asynchronous inputs in
# those modes. They move only in shift, where they are timed against scan_clk.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func", "mbist"]
reason = "scan_in reaches only the SI legs of the chains' first flops, which scan_en held at 0 leaves unselected in func and mbist"

# Runs beyond the design's twelve
# The design's bench already has its twelve runs, so the rest stand here. The first raises scan_en
# while the lanes still decode, and every SRAM model checks that its chip enable stays low. The
# second holds m_axis_tready from MBIST cycle 520, while aborted words still fill the output, so
# that a status report is requested behind the waiting MBIST report. The third aborts blocks on
# lane 3 slot 2 just after a nibble issue, with the next open queued behind the abort, and runs
# without gaps or stalls so that its delays keep their cycle.
#
# The mbist_inline run offers more packets right behind each BIST_START packet, so s_axis_tready
# must already be low in the cycle after the packet's last beat. The two mbist_busy runs pulse
# bist_start while a zero block decodes with the next open queued behind it, once with the input
# idle and once inside a stalled packet, and the test must end within 8,000 cycles of the pin. The
# statuswrites case writes STATUS_REPORT twice and three times in one packet, and the corrupt case
# decodes two blocks whose chunks lose bytes or carry random bytes before good blocks on the same
# streams. The design's bench holds the long scan_shift run with random scan_in, because its scan_in
# reaches registers only in a netlist, where the chains load it into the hub, and gate-level runs take
# the design's bench alone. The second reset_mid run stands here in its place.
#
# The mbist_drain run holds m_axis_tready while a short block on lane 1 decodes, so that the lane stops
# with bytes in its output FIFO, and releases it 100 cycles after the pin. It repeats this after a reset
# with the release one cycle later, and bist_done must follow both releases by the same number of
# cycles. A lane that loses a cycle on its way to handing over fails it.
#
# The second scan_shift run leaves the output flowing for 900 cycles after the input stops, so that
# scan_en rises while slots decode the last chunk they hold and the shift's open clock gates and idle
# SRAMs drive the decoder past that chunk's bytes, which no check may report.
[[extra_bench]]
top = "cmd_top_tb"
files = ["tb/models/cmd_sram_fault_pkg.sv", "tb/cmd_tb_pkg.sv", "tb/cmd_top_tb.sv"]
plusargs = [
  "+test=scan_shift +case=reset +seed=13 +gap_pct=10 +stall_pct=20",
  "+test=mbist_packet +case=bistcfg +seed=14 +stall_pct=95 +report_hold=520",
  "+test=stream +case=reopen +seed=15",
  "+test=mbist_inline +case=bistclose +seed=16",
  "+test=mbist_busy +case=bistidle +seed=17",
  "+test=mbist_busy +case=bistinflight +seed=18",
  "+test=stream +case=statuswrites +seed=19 +stall_pct=20",
  "+test=reset_mid +case=reset +seed=11 +stall_pct=90",
  "+test=stream +case=corrupt +seed=21 +gap_pct=10 +stall_pct=20",
  "+test=mbist_drain +case=bistdrain +seed=22",
  "+test=scan_shift +case=reset +seed=23 +gap_pct=10 +stall_pct=20 +shift_delay=900 +shift_cycles=400 +shift_period_ns=10 +scan_random",
]
timescale = "1ns/1ps"
