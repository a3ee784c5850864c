{
  "top": "vse",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.5, "target_ns": 8.5},
    {"port": "am_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "cfg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "am_rst_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vse_tb",
    "files": ["tb/vse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=utterances",
      "+test=reset_core",
      "+test=reset_am",
      "+test=reset_cfg",
      "+test=model_load",
      "+test=cfg_ring",
      "+test=bist",
      "+test=limits",
      "+test=long"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vse_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/vse_func.sdc"]},
  "goal": {"figure": "bench_worst_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["low-power speech recognition platform article, section 3.2"]}
}
