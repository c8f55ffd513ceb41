# ccl_chip: sign-off configuration of the chip top
include  = "signoff/ccl_chip.limits.toml"
design   = "designs/ccl_chip.json"
patience = 4

[vars]
cell          = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
chip          = "build/ccl_chip/results/ihp-sg13g2/ccl_chip/eco"
chip_synth    = "build/ccl_chip/results/ihp-sg13g2/ccl_chip/base"
object        = "build/object_labeler/views"
defect        = "build/defect_labeler/views"
object_layout = "build/object_labeler/results/ihp-sg13g2/object_labeler/base"
defect_layout = "build/defect_labeler/results/ihp-sg13g2/defect_labeler/base"
io            = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib"

[files]
synth = "$chip_synth/1_2_yosys.v"
odb   = "$chip/6_final.odb"
gds   = "$chip/6_sealed.gds"

# Rule decks, as at a release
# The extra rule decks are left out, as signoff does at a release over 10,000
# cells. On top-21 their minimum-area rules marked only partition metal whose
# vias the deck's flattened copy no longer held, and two of them ran for over
# 90 minutes on one thread each.
[decks]
extra_rules = false

# Corners, with the pad ring's views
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
sdc  = ["flow/ccl_chip/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ccl_chip/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/ccl_chip/mbist.sdc"]

# Board loads on the output pads
[[timing.macro_pin]]
name   = ["u_pad_ed*/pad", "u_pad_estb/pad", "u_pad_eclk/pad", "u_pad_miso/pad",
          "u_pad_irq/pad", "u_pad_scan_out*/pad"]
reason = "the board's 10 pF lies above the pads' Liberty limits of 0.7 to 2.6 pF, inside their delay tables"

# SRAMs inside the partitions, simulated through models that check their port rules
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_port_rules.sv", "tb/sram_macro_models.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_port_rules.sv", "tb/sram_macro_models.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Hardened partitions
[[macro]]
name  = "object_labeler"
lef   = "$object/object_labeler.lef"
gds   = "$object_layout/6_final.gds"
lib   = { slow = "$object/object_labeler_slow.lib", fast = "$object/object_labeler_fast.lib", typical = "$object/object_labeler_typ.lib" }
model = ["rtl/labeler_pkg.sv", "rtl/object_labeler.sv", "rtl/object_payload.sv", "rtl/labeler_core.sv",
         "rtl/labeler_close_queue.sv", "rtl/labeler_free_map.sv", "rtl/labeler_memories.sv",
         "rtl/labeler_prefetch.sv", "rtl/labeler_run_queue.sv", "rtl/bist_collar.sv", "rtl/clock_gate.sv",
         "rtl/sram_2p_512x32.sv", "rtl/sram_2p_256x32.sv"]

[[macro]]
name  = "defect_labeler"
lef   = "$defect/defect_labeler.lef"
gds   = "$defect_layout/6_final.gds"
lib   = { slow = "$defect/defect_labeler_slow.lib", fast = "$defect/defect_labeler_fast.lib", typical = "$defect/defect_labeler_typ.lib" }
model = ["rtl/labeler_pkg.sv", "rtl/defect_labeler.sv", "rtl/defect_payload.sv", "rtl/labeler_core.sv",
         "rtl/labeler_close_queue.sv", "rtl/labeler_free_map.sv", "rtl/labeler_memories.sv",
         "rtl/labeler_prefetch.sv", "rtl/labeler_run_queue.sv", "rtl/bist_collar.sv", "rtl/clock_gate.sv",
         "rtl/sram_2p_512x32.sv", "rtl/sram_2p_256x32.sv"]

# Pixel FIFO between PCLK and CLK
[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel_input.u_fifo.write_gray", "u_pixel_input.u_fifo.read_gray",
          "u_pixel_input.u_fifo.write_binary", "u_pixel_input.u_fifo.read_binary"]
reason = "Gray pointers of the pixel FIFO, each bit through its own two-flop synchronizer; synthesis merges each pointer's top Gray bit with the equal top bit of its binary count"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel_input.u_fifo.write_open", "u_pixel_input.u_fifo.reader_up",
          "u_pixel_input.u_fifo.reader_waiting"]
reason = "flags of the FIFO's four-phase session handshake, each read through its own two-flop synchronizer; the reader raises reader_waiting only with its pointer cleared and write_open seen low for two cycles, the writer clears its pointer on it and raises write_open an edge later, and each side changes its flag only after it has seen the other's, so the order holds with PCLK slow or stopped"

[[crossing]]
scheme = "other"
from   = ["u_pclk_reset.stage_last"]
to     = ["u_pixel_input.u_fifo.*", "u_pixel_input.u_intake.*"]
modes  = ["func", "mbist"]
reason = "the FIFO's read side and the intake's counts take the PCLK reset only while the datapath reset is also asserted (RSTN, or CAM_EN cleared during a datapath reset); when the PCLK reset is released first, the datapath reset holds the read state machine idle, so every register that it releases has its reset value at its input, apart from the first stage of the write pointer synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_pixel_input.u_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pclk_reset.stage_last"]
to     = ["u_camera_active_sync.stage"]
reason = "the PCLK domain's synchronized reset, shown in STATUS as camera_active"

# SPI port between SCK and CLK
[[crossing]]
scheme = "synchroniser"
from   = ["u_spi_port.request_toggle", "u_spi_port.ack_toggle"]
reason = "request toggle of a complete SPI frame, and its acknowledge back to SCK"

[[crossing]]
scheme = "qualified"
from   = ["u_spi_port.request_address", "u_spi_port.request_data", "u_spi_port.request_write"]
reason = "frame fields, held from the request toggle until the CLK side has taken them"

[[crossing]]
scheme = "qualified"
from   = ["u_spi_port.read_capture"]
reason = "read data, held from the acknowledge toggle until the SCK side has loaded it"

# Scan segment into a partition
[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
modes  = ["func", "mbist"]
reason = "a partition's scan input is read only while SCAN_EN is high, and SCAN_EN is held low outside scan shift"

# Resets and static inputs
[[crossing]]
scheme = "other"
from   = ["RSTN"]
to     = ["u_spi_port.u_reset_seen", "u_spi_port.request_toggle", "u_spi_port.request_write",
          "u_spi_port.request_address", "u_spi_port.request_data", "u_spi_port.u_ack_sync.*",
          "u_spi_port.ack_seen", "u_spi_port.read_hold", "u_spi_port.miso_rise"]
modes  = ["func", "mbist"]
reason = "SCK registers that RSTN resets directly; RSTN also sets reset_seen, which holds the frame logic in reset until CSN has been high, and the CLK side is still in reset when RSTN rises, so each register listed has its reset value at its input and an SCK edge at the release cannot change it (an assertion in spi_port checks the held state at every RSTN rise); the frame logic is released only by CSN falling, which is timed against SCK"

[[crossing]]
scheme = "reset"
from   = ["RSTN"]
modes  = ["func", "mbist"]
reason = "board reset, released through a synchronizer in the CLK and PCLK domains"

[[crossing]]
scheme = "reset"
from   = ["u_register_file.cam_enable"]
modes  = ["func", "mbist"]
reason = "CAM_EN low holds the PCLK domain in reset through its reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["RSTN"]
modes  = ["shift"]
reason = "the reset synchronizers are bypassed in test mode, and RSTN stays high while the chains shift"

[[crossing]]
scheme = "static"
from   = ["TEST_MODE"]
reason = "held for the whole functional or test session"

[[crossing]]
scheme = "static"
from   = ["SCAN_EN"]
modes  = ["func", "mbist"]
reason = "held low outside scan shift"

# Scan
[[inserted]]
hold   = { SCAN_EN = 0, "u_object/scan_in[0]" = 0, "u_object/scan_in[1]" = 0, "u_object/scan_in[2]" = 0, "u_object/scan_in[3]" = 0, "u_defect/scan_in[0]" = 0, "u_defect/scan_in[1]" = 0, "u_defect/scan_in[2]" = 0, "u_defect/scan_in[3]" = 0, "u_severe/scan_in[0]" = 0, "u_severe/scan_in[1]" = 0, "u_severe/scan_in[2]" = 0, "u_severe/scan_in[3]" = 0 }
ports  = ["SCAN_IN*", "SCAN_OUT*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops at the floorplan and stitches four chains through the top and the partitions after global placement; that rewires each partition's scan inputs from the scan pads to the top's chain segments, which the partitions read only while SCAN_EN is high"

# Scan lockup latches, one where a chain passes between clock trees
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the scan stitch puts a lockup latch, open while its clock is low, wherever a chain segment passes to a flip-flop on another clock tree"

# Rule slots beyond the bench's twelve runs
[[extra_bench]]
top       = "ccl_chip_tb"
files     = ["tb/ccl_chip_tb.sv"]
defines   = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs  = ["+test=rule_slots"]

# Pin testbench: short lines, pixel FIFO restarts, in-flight pixels, SPI
# frames cut by RSTN, dense texture at both pixel rates, fold traffic at the
# limits, child closes left past the end of a short line (with objects of
# their own, under a next line that passes the short line's children, and
# before a second short line) and rows of arches whose labels were absorbed
# long before.
[[extra_bench]]
top       = "ccl_chip_pin_tb"
files     = ["tb/ccl_chip_pin_tb.sv"]
defines   = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs  = ["+test=plain", "+test=short_line", "+test=short_line +pclk_ns=8.696",
             "+test=short_line_random +seed=1", "+test=short_line_random +seed=2",
             "+test=short_line_random +seed=3", "+test=fifo_stop", "+test=fifo_idle_reset",
             "+test=fifo_slow_reset", "+test=inflight_bist", "+test=inflight_reset", "+test=spi_rstn",
             "+test=dense_texture", "+test=dense_texture +pclk_offset=0.3", "+test=dense_random +seed=4",
             "+test=dense_texture +pclk_ns=8.696", "+test=dense_limit +pattern=0",
             "+test=dense_limit +pattern=1", "+test=dense_limit +pattern=2", "+test=dense_limit +pattern=3",
             "+test=dense_limit +pattern=4", "+test=cut_children", "+test=cut_children +next_step=24",
             "+test=cut_children +next_step=16", "+test=cut_children +child_step=6",
             "+test=cut_children +child_step=6 +next_step=24", "+test=cut_children +child_step=6 +next_step=16",
             "+test=cut_children +child_step=4",
             "+test=cut_children +cut_length=1325 +child_start=1330 +child_step=3",
             "+test=cut_children +pclk_ns=8.696", "+test=cut_children +next_step=24 +pclk_ns=8.696",
             "+test=cut_children +next_step=16 +pclk_ns=8.696", "+test=cut_children +child_step=6 +pclk_ns=8.696",
             "+test=cut_children +child_step=6 +next_step=24 +pclk_ns=8.696",
             "+test=cut_children +child_step=6 +next_step=16 +pclk_ns=8.696",
             "+test=cut_children +child_step=4 +pclk_ns=8.696", "+test=cut_children +child_step=4 +next_step=8 +pclk_ns=8.696", "+test=cut_children +child_step=2 +cut_length=1533 +child_start=1538 +next_step=8 +pclk_ns=8.696", "+test=cut_children +split=1", "+test=cut_children +split=1 +pclk_ns=8.696", "+test=cut_children +cut_child_step=36 +next_length=600 +pclk_ns=8.696", "+test=cut_children +split=1 +cut_child_step=12 +next_step=8 +next_length=900 +pclk_ns=8.696", "+test=arches +arch_variant=a",
             "+test=arches +arch_variant=b", "+test=arches +arch_variant=b +pclk_offset=0.3",
             "+test=arches +arch_variant=c +pclk_ns=8.696", "+test=arches +arch_variant=a +repeat=3",
             "+test=arches +arch_variant=b +repeat=3", "+test=arches +arch_variant=c +repeat=3 +pclk_ns=8.696",
             "+test=arches +arch_variant=a +pclk_ns=8.696", "+test=arches +arch_variant=b +pclk_ns=8.696",
             "+test=arches +arch_variant=a +repeat=3 +pclk_ns=8.696",
             "+test=arches +arch_variant=b +repeat=3 +pclk_ns=8.696"]

# Supply pads feed the core ring
[power]
mode = "func"
