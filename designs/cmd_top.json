{
  "top": "cmd_top",
  "files": [
    "rtl/cmd_tables_pkg.sv",
    "rtl/cmd_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cmd_top_tb",
    "files": [
      "tb/models/cmd_sram_fault_pkg.sv",
      "tb/cmd_tb_pkg.sv",
      "tb/cmd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +case=workload +seed=1",
      "+test=stream +case=chunks +seed=2 +gap_pct=30 +stall_pct=40 +abort_sweep=32",
      "+test=stream +case=adversarial +seed=3 +gap_pct=30 +stall_pct=40",
      "+test=stream +case=malformed +seed=4 +gap_pct=20 +stall_pct=30",
      "+test=stream +case=backtoback +seed=5 +stall_pct=20",
      "+test=stream +case=bist +seed=6 +gap_pct=10 +stall_pct=95",
      "+test=mbist_pin +case=bist +seed=7",
      "+test=mbist_pin +case=bist +seed=8 +gap_pct=20 +stall_pct=50 +fault_sel=36 +fault_bit=76 +fault_value=0",
      "+test=mbist_packet +case=bistcfg +seed=9 +stall_pct=20",
      "+test=reset_mid +case=reset +seed=10 +gap_pct=10 +stall_pct=20",
      "+test=scan_shift +case=reset +seed=20 +gap_pct=10 +stall_pct=20 +shift_cycles=400 +shift_period_ns=10 +scan_random",
      "+test=reset_start +case=chunks +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cmd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "cmd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/cmd_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_bits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Throughput-Driven IC Communication Fabric Synthesis, section 4.3"
    ]
  }
}
