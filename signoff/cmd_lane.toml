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
