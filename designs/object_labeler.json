{
  "top": "object_labeler",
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
    "rtl/object_payload.sv",
    "rtl/object_labeler.sv"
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
    "defines": ["FUNCTIONAL", "OBJECT_LEVEL"],
    "plusargs": [
      "+test=object_nuts",
      "+test=object_speckle",
      "+test=object_exhaust",
      "+test=object_saturate",
      "+test=object_stall",
      "+test=object_timed",
      "+test=object_pause",
      "+test=object_bist",
      "+test=object_alias",
      "+test=object_reset",
      "+test=object_early",
      "+test=object_nuts +hold=24"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ccl_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/object_labeler/config.mk", "sdc": ["flow/object_labeler/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
