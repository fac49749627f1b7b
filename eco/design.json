{
  "top": "weaver_dmvr",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/cfg_bridge.v",
    "build/eco/src/rtl/cfg_regs.v",
    "build/eco/src/rtl/weaver_seq.v",
    "build/eco/src/rtl/win_write.v",
    "build/eco/src/rtl/win_bank.v",
    "build/eco/src/rtl/win_read.v",
    "build/eco/src/rtl/dmvr_bilinear.v",
    "build/eco/src/rtl/dmvr_sad.v",
    "build/eco/src/rtl/dmvr_refine.v",
    "build/eco/src/rtl/interp_lane.v",
    "build/eco/src/rtl/interp_list.v",
    "build/eco/src/rtl/pred_bank.v",
    "build/eco/src/rtl/bdof.v",
    "build/eco/src/rtl/bipred_out.v",
    "build/eco/src/rtl/weaver_dmvr.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.832, "target_ns": 0.833},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "weaver_dmvr_tb",
    "files": ["build/eco/src/tb/weaver_dmvr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=hpel",
      "+test=border",
      "+test=sadband",
      "+test=extremes",
      "+test=misframe",
      "+test=regs",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=workload_16x8,workload_8x16,workload_8x8,border_narrow,sadband_narrow,slot_reuse",
      "+test=shapes,shape_error,small_after_refined,narrow_reset,freeze,freeze_clear,freeze_reset +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/weaver_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "tools/eco.mk", "sdc": ["constraints/weaver_dmvr_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_subblock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
