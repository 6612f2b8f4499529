# Power grid of wgc

# Connect cell and memory supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid: Metal1 rails under vertical TopMetal1 stripes, which are the block's supply pins
# Metal1 and Metal5 both run horizontally, so the rails reach TopMetal1 through via stacks, not through Metal5.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 34.8 -pitch 75.6 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grids: horizontal Metal5 stripes across the upright Metal4 supply pins
# VDD! reaches only 38.8 um in from the pin edge and VDDARRAY! covers the rest, so the first
# power stripe lies 8 um from the pin edge: at the bottom for R0, at the top for MX.
# A pair every 40 um leaves nine tenths of Metal5 over the stacks to the clock trunks and crossing signals.
source [file join [file dirname [info script]] outline.tcl]
set memories [wgc_memory_masters]
foreach {grid orient first} {memory_up R0 POWER memory_down MX GROUND} {
    define_pdn_grid -name $grid -macro -cells $memories -orient $orient -halo 2.0 -grid_over_boundary
    add_pdn_stripe -grid $grid -layer Metal5 -width 2.0 -spacing 18.0 -pitch 40.0 -offset 8.0 -starts_with $first
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
