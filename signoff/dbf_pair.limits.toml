# dbf_pair: element-pair partition, limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the planned 16,000 cells

[limits]
ir_drop_pct = 0.6              # share of 2% at 1.25 x full load, taken at full load

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
workload = "test=full_load"
from_ns = "window_start_ns"       # sustained frames of full load
to_ns = "window_end_ns"

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "die_area_um2"
max = 1042400                  # outline at 56% partition utilization, fixed at RTL freeze
