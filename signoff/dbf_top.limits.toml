# dbf_top: top level of the beamformer, limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0              # share of 2% at 1.25 x full load, taken at full load

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[power]
workload = "test=full_load"
from_ns = "window_start_ns"       # sustained frames of full load
to_ns = "window_end_ns"

[[timing.clock]]
name = "axil_clk"
modes = ["func", "bist"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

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

[[timing.port]]
name = "s_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["func", "bist"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_frame_cycles"
max = 512

[[goal]]
figure = "die_area_um2"
max = 6020700                  # outline at 56% partition utilization, fixed at RTL freeze
