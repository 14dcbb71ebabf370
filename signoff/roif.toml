include = "signoff/roif.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "cfg_clk"]]

[files]
synth = "build/roif/synth/synth.v"
def = "build/roif/8_final.def"
gds = "build/roif/roif.gds"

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

# the pin order, trunk report and long-life set-up pages in doc/handoff stay those of the
# final layout and the set-up it was built with
[[rebuilt]]
committed = "doc/handoff/pin_order_roif.rst"
built = "build/handoff/roif/pin_order.rst"

[[rebuilt]]
committed = "doc/handoff/trunk_roif.rst"
built = "build/handoff/roif/trunk.rst"

[[rebuilt]]
committed = "doc/handoff/longlife.rst"
built = "build/handoff/longlife.rst"
