# ccl_chip: the specification's limits for the top level
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"

[decks]
density = true

[timing]
max_delay_ns = 8.696

# Clocks
[[timing.clock]]
name = "CLK"
modes = ["func", "mbist"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "CLK"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "PCLK"
modes = ["func", "mbist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "SCK"
modes = ["func", "mbist"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.26]

# Forwarded event clock, CLK/2
[[timing.clock]]
name = "ECLK"
modes = ["func", "mbist"]
period_ns = 17.391
uncertainty_ns = [0.05, 0.26]

# Divider output inside the chip, where the SDC names one
[[timing.clock]]
name = "ECLK_DIV"
modes = ["func", "mbist"]
period_ns = 17.391
uncertainty_ns = [0.05, 0.26]
optional = true

# Camera input, west
[[timing.port]]
name = ["D", "LVAL"]
modes = ["func", "mbist"]
input_ns = [1.0, 5.6]
driver = "sg13g2_buf_4"

# Event output, east
[[timing.port]]
name = ["ED", "ESTB"]
modes = ["func", "mbist"]
output_ns = [-2.0, 7.0]
load_ff = 10000

# SPI, north
[[timing.port]]
name = ["MOSI", "CSN"]
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "MISO"
modes = ["func", "mbist"]
output_ns = [0.0, 18.0]
load_ff = 10000

# Scan, south
[[timing.port]]
name = ["SCAN_IN", "SCAN_EN"]
modes = ["shift"]
input_ns = [2.0, 12.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "SCAN_OUT"
modes = ["shift"]
output_ns = [0.0, 12.0]
load_ff = 10000

# Functional ports timed in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# Board drivers and loads of every other port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput, close latency and BIST
[[goal]]
figure = "bench_line_cycles"
max = 2100

[[goal]]
figure = "bench_close_latency"
max = 24

[[goal]]
figure = "bench_bist_cycles"
max = 16000

# Outline fixed at RTL freeze: die 2,781 x 2,886 um (aspect ratio 1.04:1),
# sized for 52% core utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 8025966
