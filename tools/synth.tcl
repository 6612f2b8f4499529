# Synthesis of wgc
# Arguments: output folder, SDC file, LANES, RTL files
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set lanes [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# Take the line width from the build, 4,096 pixels unless it sets one
set line_pixels 4096
set line_define {}
if {[info exists ::env(WGC_LINE_PIXELS)] && $::env(WGC_LINE_PIXELS) ne ""} {
    set line_pixels $::env(WGC_LINE_PIXELS)
    set line_define [list -define WGC_LINE_PIXELS=$line_pixels]
}
switch -- $line_pixels {
    4096 {set words 512}
    8192 {set words 1024}
    default {error "synth: the kit has no memories for a line of $line_pixels pixels"}
}
puts "synth: line of $line_pixels pixels, memories of $words words"

# Read the slow corner, memories last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${words}x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${words}x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${words}x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${words}x16_c2_bm_bist.lef

# Keep cells the layout cannot use
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_*probe* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 8

# Keep every register of the source, so that the netlist pairs with the RTL by name
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_reg_n rst_por_n}
set_design_rules -same_polarity

# Gate register clocks with the scan-ready gate
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# Read the RTL
read_rtl -top wgc -parameter LANES=$lanes {*}$line_define {*}$rtl_files

read_sdc -read_dir /opt/signoff -read_dir $::env(GRADE_DIR) $sdc_file

# Time the reset and scan-mode ports for clock gating, where the level asks for it
# The gater takes no enable behind a clear that is untimed, and the scan bypass of the reset
# synchronizers reaches nearly every clear. Synthesis alone then times these ports as core inputs
# within the reset budget of 4.3 ns, and the constraints of layout and sign-off stay as they are.
if {[info exists ::env(WGC_SYNTH_GATING_RESETS)] && $::env(WGC_SYNTH_GATING_RESETS) ne ""} {
    set reset_ports [get_ports {rst_core_n rst_reg_n rst_por_n}]
    unset_path_exceptions -setup -from $reset_ports
    set_input_delay [expr {$::env(WGC_CORE_PERIOD) - 4.3}] -clock clk_core $reset_ports
    set_input_delay 0 -clock clk_core [get_ports scan_mode]
}
synthesize -effort medium -stages $out_dir/stages
report_results
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.txt
write_netlist $out_dir/wgc.v
