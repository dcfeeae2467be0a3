{
  "top": "pdec_top",
  "files": [
    "build/eco/rtl/lib/clock_gate.sv",
    "build/eco/rtl/lib/cdc_sync.sv",
    "build/eco/rtl/lib/cdc_handshake.sv",
    "build/eco/rtl/lib/reset_sync.sv",
    "build/eco/rtl/lib/sram_64x256.sv",
    "build/eco/rtl/tile/pdec_tile_pkg.sv",
    "build/eco/rtl/tile/st_cell.sv",
    "build/eco/rtl/tile/st_local_cell.sv",
    "build/eco/rtl/tile/st_array.sv",
    "build/eco/rtl/tile/tile_ctrl.sv",
    "build/eco/rtl/tile/window_loader.sv",
    "build/eco/rtl/tile/commit_unit.sv",
    "build/eco/rtl/tile/result_buffer.sv",
    "build/eco/rtl/tile/pdec_tile.sv",
    "build/eco/rtl/top/axis_ingress.sv",
    "build/eco/rtl/top/patch_scheduler.sv",
    "build/eco/rtl/top/sram_port.sv",
    "build/eco/rtl/top/tile_clock_gate.sv",
    "build/eco/rtl/top/unit_clock_gate.sv",
    "build/eco/rtl/top/egress_merge.sv",
    "build/eco/rtl/top/apb_regs.sv",
    "build/eco/rtl/top/event_counters.sv",
    "build/eco/rtl/top/mbist.sv",
    "build/eco/rtl/top/pdec_assertions.sv",
    "build/eco/rtl/top/pdec_top.sv"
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
