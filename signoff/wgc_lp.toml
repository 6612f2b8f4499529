# The low-power drop-in of wgc: its RTL, bench, scripts and floorplan, with the level settings of the build
include = ["signoff/wgc_lp.limits.toml", "signoff/wgc_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/wgc_lp/synth/wgc.v"
def = "build/wgc_lp/flow/results/ihp-sg13g2/wgc/eco/6_final.def"
gds = "build/wgc_lp/flow/results/ihp-sg13g2/wgc/eco/6_final.gds"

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
