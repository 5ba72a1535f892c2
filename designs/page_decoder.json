{
  "top": "page_decoder",
  "files": ["rtl/common/pdc_pkg.sv", "rtl/common/check_enable.sv", "rtl/common/clock_gate.sv", "rtl/common/sram_256x128.sv", "rtl/common/sram_256x64.sv", "rtl/decoder/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "page_decoder_tb",
    "files": ["tb/page_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=kinds",
      "+test=conflicts",
      "+test=pairs",
      "+test=delta_edges",
      "+test=malformed",
      "+test=short_runs",
      "+test=rate16",
      "+test=hazards",
      "+test=backpressure",
      "+test=reset +scan_shift",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pdc_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/page_decoder.mk", "sdc": ["constraints/page_decoder.func.sdc"]},
  "goal": {"figure": "lane_occupancy", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
