# A metal-only change to the 165 MHz grade's partition: the limits of
# sector_engine_165.limits.toml, and a start whose cells, their places and the fill
# stay as they are, with its ports, pins, pin order and outline. The configuration
# names its start (the base's final partition) and the layers that it also holds.
kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0
max_fanout = 16

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.060
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# the grade's clock, whichever clock entry binds first
[[goal]]
figure = "period_ns"
max = 6.061

[[goal]]
figure = "die_area_um2"
max = 1327000

# the partition's share of the top's power budget at release 1.3's split
[[goal]]
figure = "power_mw"
max = 32.6

# the base's masks below the first metal are kept: no cell is added, removed,
# moved or resized, fill included, and nothing is exempted
[frozen]
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
except = []
