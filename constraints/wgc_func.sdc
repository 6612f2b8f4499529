# Ilsan-WGC functional mode

# Core clock
# The speed grade sets the period: 8.695 ns for wgc (115 MHz) and 8.0 ns for wgc125 (125 MHz).
# The build exports WGC_CORE_PERIOD, and sign-off sets it as a variable of the mode.
if {![info exists ::env(WGC_CORE_PERIOD)]} {
    error "no core clock period: set WGC_CORE_PERIOD to the grade's period in ns"
}
create_clock -name clk_core -period $::env(WGC_CORE_PERIOD) [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Register clock
# Generated on the divider gate's output, after the toggle register, so the tree builder sees one clock on the pin.
# The gate passes every other core pulse, so the clock is high for half a core period in every two.
create_generated_clock -name clk_reg -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
    [get_pins u_clocks.u_divider_gate.u_cell/GCLK]
set_clock_uncertainty -setup 0.52 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Grade
if {[info exists ::env(GRADE_DIR)]} {
    set grade_dir $::env(GRADE_DIR)
} else {
    set grade_dir build/grade
}
if {![file exists $grade_dir/grade.sdc]} {
    error "no grade in $grade_dir: run 'tclsh grade/make_grade.tcl $grade_dir' first"
}
source $grade_dir/grade.sdc

# Test inputs
# Hold scan_mode low, because functional operation never bypasses the synchronizers or opens the register clock gate.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_en low, because functional operation never shifts.
# The flow leaves it free (WGC_SCAN_EN_FREE), so that shift paths get hold repair at the tighter core period.
if {![info exists ::env(WGC_SCAN_EN_FREE)] || !$::env(WGC_SCAN_EN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The timing views are written without the drivers, because a view counts the driver into every arc.
if {![info exists ::env(WGC_NO_DRIVERS)] || !$::env(WGC_NO_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.025 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Edge points
set_input_delay {*}$core_outside -max 3.1 [get_ports {pt_valid pt_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {pt_valid pt_data[*]}]
set_output_delay {*}$core_outside -max 3.1 [get_ports pt_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pt_ready]

# Reports
set_input_delay {*}$core_outside -max 4.3 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 4.3 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_valid rpt_data[*]}]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$reg_outside -max 7.8 $axi_inputs
set_input_delay {*}$reg_outside -min 0.0 $axi_inputs
set_output_delay {*}$reg_outside -max 7.8 $axi_outputs
set_output_delay {*}$reg_outside -min 0.0 $axi_outputs

# In the flow alone, also hold the register inputs to the core clock's mean arrival, as scan shift
# times them, because the flow repairs one mode and the register flip-flops sit behind the divider gate.
if {[info exists ::env(WGC_SCAN_EN_FREE)] && $::env(WGC_SCAN_EN_FREE)} {
    set_input_delay {*}$core_outside -min 0.0 -add_delay $axi_inputs
}

# Register clock phase and scan ports
set_output_delay {*}$core_outside -max 4.3 [get_ports {reg_phase scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {reg_phase scan_out[*]}]
set_input_delay {*}$core_outside -max 4.3 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]

# Resets
set resets [get_ports {rst_core_n rst_reg_n rst_por_n}]
# Bound the asynchronous resets to the across-the-die figure from the port, whatever the clock latency.
# They assert asynchronously and release through two-flop synchronizers, so only the delay is bounded.
set_max_delay -ignore_clock_latency 4.3 -from $resets
# Drop hold from the resets, because the synchronizers take the release at any time.
set_false_path -hold -from $resets
