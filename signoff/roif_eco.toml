include = ["signoff/roif.limits.toml", "signoff/roif_eco.frozen.toml"]
design = "designs/roif_eco.json"
related_clocks = [["clk_core", "cfg_clk"]]

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/8_final.def"
gds = "build/eco/roif.gds"

[[mode]]
name = "func"
sdc = ["constraints/roif_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roif_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "sector_engine"
lef = "build/sector_engine/views/sector_engine.lef"
gds = "build/sector_engine/sector_engine.gds"
lib = { slow = "build/sector_engine/views/sector_engine_slow_1p08V_125C.lib", typical = "build/sector_engine/views/sector_engine_typ_1p20V_25C.lib", fast = "build/sector_engine/views/sector_engine_fast_1p32V_m40C.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset enters its own domain's two-stage synchronizer"


[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned, so address bits 1 and 0 are ignored, and no register holds bits 31 and 30"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and chains are stitched in the layout; the RTL ties the top's scan_out bits low"

[power]
workload = "test=workload"

# release 1.2 is a functional ECO on release 1.1's final top, which make rebuilds from the
# frozen sources; its [frozen] table stands in signoff/roif_eco.frozen.toml. kept: the ports,
# the pins' shapes, their edges and order, and the die and core, since the change adds no
# port and the chip's floorplan holds the block's pins; the start's cells in their places,
# since new cells only fill free sites, with the old cones' cells that the change removes
# listed there; the grid on the top layers, which the change never routes on. left out: the
# netlist and its logic, which the change alters on purpose; the clock tree, which gains the
# new registers and their gate copies on existing leaves; the lower layers, on which the
# changed nets are routed again
[[rebuilt]]
committed = "signoff/roif_eco.frozen.toml"
built = "build/eco/frozen.toml"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
