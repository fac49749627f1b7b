{
  "top": "weaver_dmvr",
  "files": [
    "rtl/clock_gate.v",
    "rtl/tie_bits.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/cfg_bridge.v",
    "rtl/cfg_regs.v",
    "rtl/weaver_seq.v",
    "rtl/win_write.v",
    "rtl/win_bank.v",
    "rtl/win_read.v",
    "rtl/dmvr_bilinear.v",
    "rtl/dmvr_sad.v",
    "rtl/dmvr_refine.v",
    "rtl/interp_lane.v",
    "rtl/interp_list.v",
    "rtl/pred_bank.v",
    "rtl/bdof.v",
    "rtl/bipred_out.v",
    "rtl/weaver_dmvr.v"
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
    "files": ["tb/weaver_dmvr_tb.sv"],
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
  "flow": {"config": "tools/tools.mk", "sdc": ["constraints/weaver_dmvr_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_subblock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
