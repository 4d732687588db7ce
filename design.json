{
  "top": "format_selector",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_bist.sv",
    "rtl/lane_buffer_ram.sv",
    "rtl/hash_table_ram.sv",
    "rtl/bitmap_ram.sv",
    "rtl/line_analyzer.sv",
    "rtl/lz_probe.sv",
    "rtl/lane.sv",
    "rtl/ingress.sv",
    "rtl/selector.sv",
    "rtl/allocator.sv",
    "rtl/config_regs.sv",
    "rtl/egress.sv",
    "rtl/bist_control.sv",
    "rtl/tap_controller.sv",
    "rtl/format_selector.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.666, "target_ns": 0.666},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "format_selector_tb",
    "files": ["tb/format_selector_tb_pkg.sv", "tb/format_selector_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=random",
      "+test=formats",
      "+test=config",
      "+test=allocator",
      "+test=reset",
      "+test=backpressure",
      "+test=bist",
      "+test=bist_stuck +bist_stuck=gen_lane[3].u_lane.u_hash_table",
      "+test=long_allocation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/format_selector.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "page_interval_times_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
