{
  "top": "defect_labeler",
  "files": [
    "rtl/labeler_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/bist_collar.sv",
    "rtl/labeler_close_queue.sv",
    "rtl/labeler_free_map.sv",
    "rtl/labeler_memories.sv",
    "rtl/labeler_prefetch.sv",
    "rtl/labeler_run_queue.sv",
    "rtl/labeler_core.sv",
    "rtl/defect_payload.sv",
    "rtl/defect_labeler.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.696, "target_ns": 8.696}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "labeler_tb",
    "files": ["tests/bench/labeler_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": ["FUNCTIONAL"],
    "plusargs": [
      "+test=defect_nuts",
      "+test=severe_nuts +hold=24",
      "+test=defect_speckle",
      "+test=defect_exhaust",
      "+test=defect_saturate",
      "+test=defect_stall",
      "+test=defect_timed",
      "+test=defect_pause",
      "+test=defect_bist",
      "+test=defect_alias",
      "+test=severe_alias",
      "+test=defect_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ccl_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/defect_labeler/config.mk", "sdc": ["flow/defect_labeler/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
