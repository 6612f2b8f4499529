# Timing view of one mode and corner, abstract and netlists
# Run with ODB, MODE (func or shift), CORNER (slow, typ or fast), VIEWS (the output folder) and GRADE_DIR in the environment.
foreach name {ODB MODE CORNER VIEWS PDK_ROOT GRADE_DIR} {
    if {![info exists ::env($name)]} {
        puts "write_views: $name is not set"
        exit 1
    }
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Read the corner's libraries and the routed design
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix($corner).lib
source [file join [file dirname [info script]] memories.tcl]
foreach memory $memory_names {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_suffix($corner).lib
}
read_db $::env(ODB)
puts "write_views: read $::env(ODB) at the $corner corner"

# Read the corner's parasitics, written from the routed layout beforehand
read_spef $views/wgc_$corner.spef
puts "write_views: read $views/wgc_$corner.spef"
source scripts/read_mode.tcl

# Write the timing model, with the clock's source latency left out
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/wgc_${mode}_$corner.lib
puts "write_views: wrote $views/wgc_${mode}_$corner.lib"

# Write the abstract and the netlists once, with the functional mode at the slow corner
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/wgc_raw.lef
    write_verilog $views/wgc.v

    # Leave fill, decap, tap and antenna cells out of the simulation netlist
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/wgc_sim.v
    puts "write_views: wrote $views/wgc_raw.lef, $views/wgc.v and $views/wgc_sim.v without [join $physical {, }]"
}
