# Synthesis of a metal-only patch onto the spare cells' types
# Arguments: patch Verilog, output netlist, spare cell types
set patch [lindex $argv 0]
set out [lindex $argv 1]
set types [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Bar every cell but the spares' types
# Synthesis needs a buffer in the library to map at all; the patch must come out without one.
set_dont_use {sg13g2_*}
unset_dont_use [concat $types sg13g2_buf_1]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none
set_thread_count 1

read_rtl -top wgc_patch $patch
synthesize -effort high -goal area
report_cell_usage
write_verilog -flat -noattr $out
