# defect_labeler: sign-off configuration of the partition
include = "signoff/defect_labeler.limits.toml"
design  = "designs/defect_labeler.json"

[files]
synth = "build/defect_labeler/results/ihp-sg13g2/defect_labeler/base/1_2_yosys.v"
odb   = "build/defect_labeler/results/ihp-sg13g2/defect_labeler/base/6_final.odb"
gds   = "build/defect_labeler/results/ihp-sg13g2/defect_labeler/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/defect_labeler/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/defect_labeler/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/defect_labeler/mbist.sdc"]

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

# SRAM macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops at the floorplan and stitches four chains by placement after global placement"
