{
  "top": "pimento_pce",
  "files": [
    "rtl/pce_sync.v",
    "rtl/pce_reset_sync.v",
    "rtl/pce_clock_gate.v",
    "rtl/pce_sram_256x128.v",
    "rtl/pce_sram_256x32.v",
    "rtl/pce_sram_32x46.v",
    "rtl/pce_bank_req.v",
    "rtl/pce_bank_way.v",
    "rtl/pce_bank_return.v",
    "rtl/pce_bank_bist.v",
    "rtl/pce_bank.v",
    "rtl/pce_key_select.v",
    "rtl/pce_lane.v",
    "rtl/pce_request_copy.v",
    "rtl/pce_cache_slice.v",
    "rtl/pce_rule_cache.v",
    "rtl/pce_rob.v",
    "rtl/pce_result_out.v",
    "rtl/pce_answer_slice.v",
    "rtl/pce_config.v",
    "rtl/pce_bist_ctrl.v",
    "rtl/pimento_pce.v"
  ],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pimento_pce_tb",
    "files": ["tb/pimento_pce_tb.sv"],
    "inc": ["tb", "rtl"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=peak",
      "+test=bank",
      "+test=config",
      "+test=reset",
      "+test=backpressure",
      "+test=finish",
      "+test=latency",
      "+test=bist",
      "+test=unwritten",
      "+test=positions"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pce_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_32x46", "pce_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/pimento_pce/config.mk", "sdc": ["constraints/pimento_pce.sdc"]},
  "goal": {"figure": "bench_lookups_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
