# object_labeler: sign-off configuration of the partition
include = "signoff/object_labeler.limits.toml"
design  = "designs/object_labeler.json"

[vars]
cell = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
io   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"

[files]
synth = "build/object_labeler/results/ihp-sg13g2/object_labeler/base/1_2_yosys.v"
odb   = "build/object_labeler/results/ihp-sg13g2/object_labeler/base/6_final.odb"
gds   = "build/object_labeler/results/ihp-sg13g2/object_labeler/base/6_final.gds"

# Corners, with the pad ring's views for the chip bench
[[corner]]
name      = "slow_1p08V_125C"
lib       = "$cell/sg13g2_stdcell_slow_1p08V_125C.lib"
role      = "slow"
extra_lib = ["$io/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
lib       = "$cell/sg13g2_stdcell_typ_1p20V_25C.lib"
role      = "typical"
extra_lib = ["$io/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
lib       = "$cell/sg13g2_stdcell_fast_1p32V_m40C.lib"
role      = "fast"
extra_lib = ["$io/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc  = ["flow/object_labeler/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/object_labeler/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/object_labeler/mbist.sdc"]

# Port budgets: each side of the boundary gets half the period
[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.348]
output_ns = [0.0, 4.348]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Power and IR drop with the chip's sustained workload at the partition's
# ports, which no run of the partition bench gives
[power]
workload = "+test=object_workload"

# SRAM macros, simulated through models that check their port rules
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_port_rules.sv", "tb/sram_macro_models.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_port_rules.sv", "tb/sram_macro_models.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops at the floorplan and stitches four chains by placement after global placement"

# Chip bench, with the partition at dut.u_object
[[extra_bench]]
top       = "ccl_chip_tb"
files     = ["rtl/ccl_pkg.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv",
             "rtl/clock_mux.sv", "rtl/defect_payload.sv", "rtl/defect_labeler.sv",
             "rtl/pixel_fifo.sv", "rtl/pixel_input_capture.sv", "rtl/pixel_input_intake.sv",
             "rtl/pixel_input.sv", "rtl/run_coder.sv", "rtl/run_dispatch_queue.sv",
             "rtl/run_dispatch.sv", "rtl/tree_manager_queue.sv", "rtl/tree_manager.sv",
             "rtl/rule_unit.sv", "rtl/rule_evaluator.sv", "rtl/event_output_clock_buffer.sv",
             "rtl/event_output.sv", "rtl/spi_port.sv", "rtl/register_file.sv",
             "rtl/bist_controller.sv", "rtl/ccl_chip.sv", "tb/ccl_chip_tb.sv"]
defines   = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=latency", "+test=bist", "+test=resets",
             "+test=shapes", "+test=hazards", "+test=clean", "+test=bist_traffic",
             "+test=thresholds", "+test=speckle", "+test=limits", "+test=registers"]

# Partition bench on lines cut short, beyond the design's twelve runs
[[extra_bench]]
top       = "labeler_tb"
files     = ["tests/bench/labeler_tb.sv"]
defines   = ["FUNCTIONAL", "OBJECT_LEVEL"]
timescale = "1ns/1ps"
plusargs  = ["+test=object_cut_nuts", "+test=object_cut_stall", "+test=object_cut_labels",
             "+test=object_cut_arches", "+test=object_arches"]
