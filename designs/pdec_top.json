{
  "top": "pdec_top",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/cdc_sync.sv",
    "rtl/lib/cdc_handshake.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_64x256.sv",
    "rtl/tile/pdec_tile_pkg.sv",
    "rtl/tile/st_cell.sv",
    "rtl/tile/st_local_cell.sv",
    "rtl/tile/st_array.sv",
    "rtl/tile/tile_ctrl.sv",
    "rtl/tile/window_loader.sv",
    "rtl/tile/commit_unit.sv",
    "rtl/tile/result_buffer.sv",
    "rtl/tile/pdec_tile.sv",
    "rtl/top/axis_ingress.sv",
    "rtl/top/patch_scheduler.sv",
    "rtl/top/sram_port.sv",
    "rtl/top/tile_clock_gate.sv",
    "rtl/top/unit_clock_gate.sv",
    "rtl/top/egress_merge.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/event_counters.sv",
    "rtl/top/mbist.sv",
    "rtl/top/pdec_assertions.sv",
    "rtl/top/pdec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pdec_tb",
    "files": ["tb/pdec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=idle",
      "+test=half",
      "+test=full",
      "+test=backpressure",
      "+test=errors",
      "+test=local",
      "+test=bist",
      "+test=bist_fail +sram_fault=4:stuck0:17:200,5:stuck1:40:3,6:alias:50:9,7:couple:12:250:44:7",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdec_model.py",
  "macros": ["fakeram7_64x256", "pdec_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/pdec_top.sdc"]},
  "goal": {"figure": "bench_patch_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
