# Parasitics of the routed layout

foreach name {DEF SPEF PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        puts "extract_spef: FAIL $name is not set"
        exit 1
    }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the routed DEF with the platform's technology LEF
# The DEF is read afresh, because the layout database carries the via resistance of the flow's
# estimates (2 ohm a cut), where the technology LEF gives 20 ohm for Via1 to Via4.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
source [file join [file dirname [info script]] memories.tcl]
foreach memory $memory_names {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_def $::env(DEF)
foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    puts "extract_spef: $layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm a cut"
}

# Extract nominal wires with the platform's table
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract_spef: wrote $::env(SPEF) from [file tail $platform/rcx_patterns.rules]"
