{
  "top": "ccl_chip",
  "files": [
    "rtl/labeler_pkg.sv",
    "rtl/ccl_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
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
    "rtl/defect_payload.sv",
    "rtl/object_labeler.sv",
    "rtl/defect_labeler.sv",
    "rtl/pixel_fifo.sv",
    "rtl/pixel_input_capture.sv",
    "rtl/pixel_input_intake.sv",
    "rtl/pixel_input.sv",
    "rtl/run_coder.sv",
    "rtl/run_dispatch_queue.sv",
    "rtl/run_dispatch.sv",
    "rtl/tree_manager_queue.sv",
    "rtl/tree_manager.sv",
    "rtl/rule_unit.sv",
    "rtl/rule_evaluator.sv",
    "rtl/event_output_clock_buffer.sv",
    "rtl/event_output.sv",
    "rtl/spi_port.sv",
    "rtl/register_file.sv",
    "rtl/bist_controller.sv",
    "rtl/ccl_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "CLK", "period_ns": 8.696, "target_ns": 8.696},
    {"port": "PCLK", "period_ns": 8.696, "target_ns": 8.696},
    {"port": "SCK", "period_ns": 80.0, "target_ns": 80.0}
  ],
  "reset": {"port": "RSTN", "active": "low", "sync": false},
  "bench": {
    "top": "ccl_chip_tb",
    "files": ["tb/ccl_chip_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": ["FUNCTIONAL"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=resets",
      "+test=shapes",
      "+test=hazards",
      "+test=clean",
      "+test=bist_traffic",
      "+test=thresholds",
      "+test=speckle",
      "+test=limits",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ccl_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "object_labeler", "defect_labeler"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ccl_chip/config.mk", "sdc": ["flow/ccl_chip/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
