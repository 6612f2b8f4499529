# Timing of one mode and corner for the hand-off constraints

proc fail {message} {
    puts "check_sdc_views: FAIL $message"
    exit 1
}

# Find the inputs
# With MODE unset the session stands alone: its folder holds the netlist, the SPEF and one hand-off SDC.
if {[info exists ::env(MODE)]} {
    foreach name {MODE CORNER NETLIST SPEF GRADE_DIR OUT PDK_ROOT} {
        if {![info exists ::env($name)]} {
            fail "$name is not set"
        }
    }
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set netlist $::env(NETLIST)
    set spef $::env(SPEF)
    set sdc constraints/wgc_$mode.sdc
    set out $::env(OUT)
    set session project
} else {
    if {![info exists ::env(PDK_ROOT)]} {
        fail "PDK_ROOT is not set"
    }
    set found [glob -nocomplain wgc_*_*.sdc]
    if {[llength $found] != 1 || ![regexp {^wgc_([a-z]+)_([a-z]+)\.sdc$} [lindex $found 0] -> mode corner]} {
        fail "[pwd] holds [llength $found] hand-off SDC files ([join $found {, }]), not one"
    }
    set netlist wgc.v
    set spef wgc_$corner.spef
    set sdc [lindex $found 0]
    set out timing_${mode}_$corner.txt
    set session standalone
}
foreach path [list $netlist $spef $sdc] {
    if {![file exists $path]} {
        fail "no file $path"
    }
}
array set suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
array set role {slow slow typ typical fast fast}
if {![info exists suffix($corner)]} {
    fail "unknown corner $corner"
}
puts "check_sdc_views: $session session of $mode at $corner in [pwd]"

# Read the corner's libraries, the netlist and its parasitics
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix($corner).lib

# Take the memories that the netlist instantiates, since a standalone session has only the views
set handle [open $netlist]
set memory_names [lsort -unique [regexp -all -inline {RM_IHPSG13_1P_\d+x\d+_c2_bm_bist} [read $handle]]]
close $handle
if {[llength $memory_names] != 2} {
    fail "the netlist names [llength $memory_names] memory masters, not 2: $memory_names"
}
foreach memory $memory_names {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_suffix($corner).lib
}
read_verilog $netlist
link_design wgc
read_spef $spef

# Read the constraints
# The project's own are read as sign-off reads them. The hand-off file is read as it stands.
if {$session eq "project"} {
    set ::env(SIGNOFF_ROLE) $role($corner)
    unset -nocomplain ::env(WGC_SCAN_EN_FREE) ::env(WGC_NO_DRIVERS)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $sdc
}
puts "check_sdc_views: read $sdc"

# Worst slacks
set lines {}
foreach {name side} {setup -max hold -min} {
    set slack [sta::worst_slack $side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "worst $name slack is '$slack'"
    }
    set worst($name) [format %.6f $slack]
    lappend lines "worst_$name $worst($name)"
}

# Endpoints and the unconstrained ones
set endpoints [sta::endpoints]
lappend lines "endpoints [llength $endpoints]"
with_output_to_variable text {check_setup -unconstrained_endpoints}
if {[string trim $text] eq {}} {
    set unconstrained 0
} elseif {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
    fail "unparsed check_setup report: $text"
}
lappend lines "unconstrained $unconstrained"
puts "check_sdc_views: $mode $corner setup $worst(setup) hold $worst(hold) endpoints [llength $endpoints]\
    unconstrained $unconstrained"

# Slack at every endpoint
set rows {}
foreach pin $endpoints {
    lappend rows "endpoint [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
}
lappend lines {*}[lsort $rows]

# Constraint checks, limits and clocks as reports
foreach command {
    {check_setup -verbose}
    {report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -min_period -max_count 200 -digits 6}
    {report_clock_properties}
} {
    with_output_to_variable text $command
    foreach line [split $text "\n"] {
        lappend lines "[lindex $command 0]: $line"
    }
}

set handle [open $out w]
puts $handle [join $lines "\n"]
close $handle
puts "check_sdc_views: wrote $out"
