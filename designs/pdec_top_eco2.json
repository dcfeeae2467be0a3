{
  "top": "pdec_top",
  "files": [
    "build/eco2/rtl/lib/clock_gate.sv",
    "build/eco2/rtl/lib/cdc_sync.sv",
    "build/eco2/rtl/lib/cdc_handshake.sv",
    "build/eco2/rtl/lib/reset_sync.sv",
    "build/eco2/rtl/lib/sram_64x256.sv",
    "build/eco2/rtl/tile/pdec_tile_pkg.sv",
    "build/eco2/rtl/tile/st_cell.sv",
    "build/eco2/rtl/tile/st_local_cell.sv",
    "build/eco2/rtl/tile/st_array.sv",
    "build/eco2/rtl/tile/tile_ctrl.sv",
    "build/eco2/rtl/tile/window_loader.sv",
    "build/eco2/rtl/tile/commit_unit.sv",
    "build/eco2/rtl/tile/result_buffer.sv",
    "build/eco2/rtl/tile/pdec_tile.sv",
    "build/eco2/rtl/top/axis_ingress.sv",
    "build/eco2/rtl/top/patch_scheduler.sv",
    "build/eco2/rtl/top/sram_port.sv",
    "build/eco2/rtl/top/tile_clock_gate.sv",
    "build/eco2/rtl/top/unit_clock_gate.sv",
    "build/eco2/rtl/top/egress_merge.sv",
    "build/eco2/rtl/top/apb_regs.sv",
    "build/eco2/rtl/top/event_counters.sv",
    "build/eco2/rtl/top/mbist.sv",
    "build/eco2/rtl/top/pdec_assertions.sv",
    "build/eco2/rtl/top/pdec_top.sv"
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
    "files": ["build/eco2/tb/pdec_tb.sv"],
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
