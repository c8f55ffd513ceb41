# object_labeler: the specification's limits for the partition
kind = "block"
kit = "ihp-sg13g2"
cells = 10000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"

[timing]
max_delay_ns = 8.696

# Clock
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
