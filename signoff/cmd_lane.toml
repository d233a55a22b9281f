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

[[goal]]
figure = "bench_out_bits_per_kcycle"
min = 7980
