# The derivative for an 8,192-pixel line: the sources of wgc_eco2 at that width, laid out on a floorplan of its own
# The RTL, bench, model and cases are the patched copy that make writes from eco/wgc_eco1, eco/wgc_eco2 and
# derivative/wgc8k, and the bench reads the cases of tests/cases/line8192.
include = ["signoff/wgc8k.limits.toml", "signoff/wgc8k_sources.toml"]
design = "build/wgc8k/source/design.json"
patience = 3

[files]
synth = "build/wgc8k/synth/wgc.v"
def = "build/wgc8k/flow/results/ihp-sg13g2/wgc/eco/6_final.def"
gds = "build/wgc8k/flow/results/ihp-sg13g2/wgc/eco/6_final.gds"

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
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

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
names = ["pt_data[57]", "pt_data[58]", "pt_data[59]", "pt_data[60]", "pt_data[61]", "pt_data[62]", "pt_data[63]",
         "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb",
         "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the interface ignores these bits: the spare bits of an edge point, the protection and strobe signals (every write writes the whole register), and the byte offset of a word address"

# Outline at RTL freeze: the bounding box of the L-shaped die, 3,169.92 x 2,113.02 um, from 52% utilization
# of the freeze netlist; the specification's own limits take it at the next release
[[goal]]
figure = "die_area_um2"
max = 6698200
