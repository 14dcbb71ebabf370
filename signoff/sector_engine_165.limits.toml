# The 165 MHz speed grade of the partition: the limits of sector_engine.limits.toml
# with clk_core at 6.060 ns, and the partition's power at the bench's workload.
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
