name,figure,value
cmd_lane,bench_bist_cycles,5243
cmd_lane,bench_out_bits_per_kcycle,8000
cmd_lane,cell_area_um2,10006.5
cmd_lane,core_area_um2,33682.4
cmd_lane,die_area_um2,34496
cmd_lane,excepted_endpoints,0
cmd_lane,exceptions,5
cmd_lane,hold_slack_ns,0.000339
cmd_lane,period_ns,1.176
cmd_lane,power_mw,57.5086
cmd_lane,setup_slack_ns,0.003201
cmd_lane,synth_cells,72170
cmd_lane,timed_endpoints,45593
cmd_lane,wire_length_um,422616
cmd_top,bench_bist_cycles,5235
cmd_top,bench_out_bits_per_kcycle,8000
cmd_top,cell_area_um2,4582.57
cmd_top,core_area_um2,458171
cmd_top,die_area_um2,459051
cmd_top,excepted_endpoints,144
cmd_top,exceptions,7
cmd_top,hold_slack_ns,0.002566
cmd_top,period_ns,1.176
cmd_top,power_mw,469.051
cmd_top,setup_slack_ns,0.008413
cmd_top,synth_cells,19899
cmd_top,timed_endpoints,33082
cmd_top,wire_length_um,674989
