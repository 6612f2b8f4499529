# Metal-only change wgc_eco2 of wgc_eco1: the CONFIG register, wired from spare cells on the routed database of wgc_eco1
# The RTL, bench, model and cases are the patched copy that make writes from eco/wgc_eco1 and then eco/wgc_eco2.
include = ["signoff/wgc_eco2.limits.toml", "signoff/wgc_sources.toml"]
design = "build/wgc_eco2/source/design.json"
patience = 3

[files]
synth = "build/wgc_eco2/synth/wgc.v"
def = "build/wgc_eco2/flow/results/ihp-sg13g2/wgc/metal/6_final.def"
gds = "build/wgc_eco2/flow/results/ihp-sg13g2/wgc/metal/6_final.gds"

# The routed database of wgc_eco1, as make rebuilds it: the same cells in the same places, fill included,
# and every shape on Metal4 and above, where the clock trunks and the grid run
[frozen]
start = "build/wgc_eco1/flow/results/ihp-sg13g2/wgc/change/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

# Own targets of the change
# A metal-only change adds, removes, moves and resizes no cell: the spares it uses stand in the base layers already.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Only the patch's own nets are routed again: its 30 new nets and the nets whose pins it moves or takes,
# 62 in all on the base of d5780a6 (scripts/check_change_config.py holds the ceiling to the patch).
[[goal]]
figure = "nets_rerouted"
max = 62

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wgc_func.sdc"]
vars = { WGC_CORE_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/wgc_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n", "rst_por_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through two-flop synchronizers"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Inputs the interface ignores
[[allow]]
what = "unread_input"
names = ["pt_data[15]", "pt_data[57]", "pt_data[58]", "pt_data[59]", "pt_data[60]", "pt_data[61]", "pt_data[62]", "pt_data[63]",
         "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb",
         "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the interface ignores these bits: the spare bits of an edge point, the protection and strobe signals (every write writes the whole register), and the byte offset of a word address"
