# A metal-only change to the 165 MHz grade's top level: the limits of
# roif_165.limits.toml, and a start whose cells, their places and the fill stay as
# they are, with its ports, pins, pin order and outline. The configuration names
# its start (the base's final top) and the layers that it also holds.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 1.0
max_fanout = 16

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.060
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 12.120
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["hit*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_2"
load_ff = 25.0

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 25.0

[[timing.port]]
name = ["roi_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_2"
load_ff = 25.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_2"
load_ff = 25.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_2"
load_ff = 25.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 25.0

# the grade's clock, whichever clock entry binds first
[[goal]]
figure = "period_ns"
max = 6.061

[[goal]]
figure = "lane_utilization_pct"
value = "100 * bench_triplet_tests_per_cycle / (4 * bench_lanes)"
min = 85.0

[[goal]]
figure = "triplet_tests_per_cycle"
value = "bench_triplet_tests_per_cycle"

[[goal]]
figure = "die_area_um2"
max = 6905000

# power of the top with its four partitions at the workload at 165 MHz: no more
# than release 1.2's at 150 MHz
[[goal]]
figure = "power_mw"
max = 151.4

# the base's masks below the first metal are kept: no cell is added, removed,
# moved or resized, fill included, and nothing is exempted
[frozen]
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
except = []
