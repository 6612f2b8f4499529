# The worst setup and hold path of one port of the routed block, with its clock paths expanded
# The block is timed as its views are read back: extracted wires, the mode's constraints as sign-off
# reads them, no input drivers. The reconvergence credit, which a timing view cannot carry, is printed.

foreach name {ODB SPEF MODE CORNER PORT PDK_ROOT} {
    if {![info exists ::env($name)]} {
        puts "port_path: FAIL $name is not set"
        exit 1
    }
}
foreach name {ODB SPEF} {
    if {![file exists $::env($name)]} {
        puts "port_path: FAIL no file $::env($name)"
        exit 1
    }
}
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists suffix($corner)]} {
    puts "port_path: FAIL unknown corner $corner"
    exit 1
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix($corner).lib
source [file join [file dirname [info script]] memories.tcl]
foreach memory $memory_names {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_suffix($corner).lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
source scripts/read_mode.tcl

set port [get_ports -quiet $::env(PORT)]
if {$port eq ""} {
    puts "port_path: FAIL no port $::env(PORT)"
    exit 1
}
set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
foreach {name delay} {setup max hold min} {
    set paths [find_timing_paths $side $port -path_delay $delay]
    if {[llength $paths] == 0} {
        puts "port_path: FAIL no $name path at $::env(PORT)"
        exit 1
    }
    with_output_to_variable text {report_checks $side $port -path_delay $delay -format full_clock_expanded -digits 3}
    puts $text
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        puts "port_path: FAIL unparsed $name report"
        exit 1
    }
    set credit 0.000
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
    puts [format "port_path: %s %s %s at %s in %s: slack %s ns, reconvergence credit %s ns" \
        $::env(PORT) $name $corner [get_full_name [get_property [lindex $paths 0] startpoint]] $::env(MODE) $slack [format %.3f [expr {abs($credit)}]]]
}
