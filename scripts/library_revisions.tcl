# Worst slack of the hand-off views with one standard-cell Liberty file
# The views' netlist, SPEF and functional SDC of the corner in CORNER (slow or fast) are timed as the hand-off check times them, with
# the Liberty file given in LIB in place of the kit's, so that two revisions of the library can be
# compared on the same layout. Both the kit and the layout flow's platform hold a Liberty file of each corner.

proc fail {message} {
    puts "library_revisions: FAIL $message"
    exit 1
}
foreach name {LIB VIEWS CORNER PDK_ROOT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set lib $::env(LIB)
set views $::env(VIEWS)
set corner $::env(CORNER)
array set memory_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![info exists memory_suffix($corner)]} {
    fail "unknown corner $corner"
}
foreach path [list $lib $views/wgc.v $views/wgc_$corner.spef $views/wgc_func_$corner.sdc] {
    if {![file exists $path]} {
        fail "no file $path"
    }
}

# The library's own revision line
set handle [open $lib]
set text [read $handle 20000]
close $handle
if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $text -> revision]} {
    fail "$lib names no revision in its header"
}

read_liberty $lib
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set handle [open $views/wgc.v]
set memory_names [lsort -unique [regexp -all -inline {RM_IHPSG13_1P_\d+x\d+_c2_bm_bist} [read $handle]]]
close $handle
if {[llength $memory_names] != 2} {
    fail "the netlist names [llength $memory_names] memory masters, not 2"
}
foreach memory $memory_names {
    read_liberty $memories/${memory}_$memory_suffix($corner).lib
}
read_verilog $views/wgc.v
link_design wgc
read_spef $views/wgc_$corner.spef
read_sdc $views/wgc_func_$corner.sdc

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "worst slack is '$value'"
    }
}
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set endpoint [get_full_name [get_property $path endpoint]]
set path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
set hold_endpoint [get_full_name [get_property $path endpoint]]
puts [format "library_revisions: %s revision %s setup %.3f ns at %s, hold %.3f ns at %s (%s)" \
    $corner $revision $setup $endpoint $hold $hold_endpoint $lib]
