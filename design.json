{
  "top": "iag",
  "files": [
    "rtl/iag_clock_gate.sv",
    "rtl/iag_sync.sv",
    "rtl/iag_reset_sync.sv",
    "rtl/iag_bank.sv",
    "rtl/iag_residue_store.sv",
    "rtl/iag_slot_pipe.sv",
    "rtl/iag_context.sv",
    "rtl/iag_packer.sv",
    "rtl/iag_lost.sv",
    "rtl/iag_tagger.sv",
    "rtl/iag_datapath.sv",
    "rtl/iag_calendar.sv",
    "rtl/iag_regs.sv",
    "rtl/iag_reg_bridge.sv",
    "rtl/iag_ahb_slave.sv",
    "rtl/iag_egress.sv",
    "rtl/iag.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "iag_tb",
    "files": ["tb/iag_model.sv", "tb/iag_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=forwarding +seed=2",
      "+test=swap +seed=3",
      "+test=removal +seed=4",
      "+test=errors +seed=5",
      "+test=short,counters_busy +seed=6",
      "+test=idle +seed=7",
      "+test=ahb,counters +seed=8",
      "+test=reset_first,counters_reset +seed=9",
      "+test=reset_cross,reset_words +seed=10",
      "+test=random +seed=11 +verilator+rand+reset+2",
      "+test=random2 +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/iag_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/iag.sdc"]},
  "goal": {"figure": "bench_line_rate_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
