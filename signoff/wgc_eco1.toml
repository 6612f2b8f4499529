# Functional change wgc_eco1 of wgc: counters that count one image, patched into the routed database of wgc
# The RTL, bench, model and cases are the patched copy that make writes from eco/wgc_eco1.
include = ["signoff/wgc_eco1.limits.toml", "signoff/wgc_sources.toml"]
design = "build/wgc_eco1/source/design.json"
patience = 3

[files]
synth = "build/wgc_eco1/synth/wgc.v"
def = "build/wgc_eco1/flow/results/ihp-sg13g2/wgc/change/6_final.def"
gds = "build/wgc_eco1/flow/results/ihp-sg13g2/wgc/change/6_final.gds"

# The routed database of wgc, as make rebuilds it, stays as it is outside the patch
[frozen]
start = "build/wgc/flow/results/ihp-sg13g2/wgc/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
          "_37122_", "_37126_", "_37137_", "_37138_", "_37139_", "_37143_", "_37146_", "_37148_",
          "_37153_", "_37154_", "_37158_", "_37170_", "_37171_", "_37180_", "_37182_", "_37183_",
          "_37187_", "_37188_", "_37189_", "_37195_", "_37198_", "_37199_", "_37200_", "_37201_",
          "_37208_", "_37212_", "_37213_", "_37220_", "_37222_", "_37223_", "_37226_", "_37227_",
          "_37228_", "_37229_", "_37230_", "_37231_", "_37232_", "_37233_", "_37234_", "load_slew12050",
          "load_slew12739", "load_slew12978"
]
reason = "routed cells whose only loads were data inputs that the patch moved onto new logic (read data bits 0 and 1 and some counter bits), so that they drive nothing after it; scripts/check_change_config.py holds this list to the patch"

# Own targets of the change
# No cell of the routed database moves or changes size, so that its wires and the chip's floorplan stay as they are.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Only the cells listed above are removed.
[[goal]]
figure = "cells_removed"
max = 50

# The patch has 419 cells on the base of d5780a6; repair may add half as many again as buffers on the patched nets.
[[goal]]
figure = "cells_added"
max = 628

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
