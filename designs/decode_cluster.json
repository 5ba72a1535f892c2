{
  "top": "decode_cluster",
  "files": ["rtl/common/pdc_pkg.sv", "rtl/common/[!p]*.sv", "rtl/decoder/*.sv", "rtl/cluster/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "decode_cluster_tb",
    "files": ["tb/decode_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=held_link",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+3",
      "+test=apb,error_burst,scan_entry",
      "+test=mixed +seed=2",
      "+test=reset_edges +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_status +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_ctrl +verilator+rand+reset+2 +verilator+seed+6",
      "+test=page_count"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pdc_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "page_decoder"],
  "platform": "asap7",
  "flow": {"config": "flow/decode_cluster.mk", "sdc": ["constraints/decode_cluster.func.sdc"]},
  "goal": {"figure": "lane_occupancy", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
