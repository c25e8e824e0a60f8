{
  "top": "imb",
  "files": [
    "rtl/imb_pkg.sv",
    "rtl/imb_clock_gate.sv",
    "rtl/imb_reset_sync.sv",
    "rtl/imb_log2.sv",
    "rtl/imb_lag.sv",
    "rtl/imb_lane.sv",
    "rtl/imb_ingress.sv",
    "rtl/imb_energy.sv",
    "rtl/imb_power_bank.sv",
    "rtl/imb_sinr_bank.sv",
    "rtl/imb_share_bank.sv",
    "rtl/imb_egress.sv",
    "rtl/imb_update.sv",
    "rtl/imb_regs.sv",
    "rtl/imb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.68, "target_ns": 0.68},
    {"port": "cfg_clk", "period_ns": 1.36, "target_ns": 1.36}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "imb_tb",
    "files": ["tb/imb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter +then=held",
      "+test=random +seed=1",
      "+test=random +seed=2 +then=top",
      "+test=backpressure +seed=3",
      "+test=backpressure +seed=4 +then=rebuild",
      "+test=resets +then=pipeline",
      "+test=clear +seed=5 +then=floor",
      "+test=readback +seed=6 +then=windows",
      "+test=fields +then=openers",
      "+test=slots +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/imb_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_field_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
