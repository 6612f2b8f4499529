#!/usr/bin/env tclsh
# Grade from the installed kit

set usage "usage: tclsh grade/make_grade.tcl OUT_DIR ?-NAME VALUE ...?"
if {[llength $argv] < 1 || [llength $argv] % 2 != 1} {
    puts stderr $usage
    exit 2
}
set out_dir [lindex $argv 0]

# Grade values; an option of the same name replaces one
set grade [dict create \
    data_transition 0.8 \
    clock_transition 0.35 \
    ocv 0.05 \
    slow_late_factor 1.06 \
    fast_early_clock_factor 0.97 \
    trunk_width_factor 2.0 \
    trunk_spacing_factor 2.0]
foreach {option value} [lrange $argv 1 end] {
    set name [string trimleft $option -]
    if {![dict exists $grade $name] || ![string is double -strict $value]} {
        puts stderr "make_grade: unknown option or value: $option $value"
        puts stderr "options: [join [lmap key [dict keys $grade] {string cat - $key}] {, }]"
        exit 2
    }
    puts "make_grade: $name set to $value on the command line"
    dict set grade $name $value
}

if {![info exists ::env(PDK_ROOT)]} {
    puts stderr "make_grade: PDK_ROOT is not set"
    exit 2
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
if {[info exists ::env(WGC_MEMORIES)] && $::env(WGC_MEMORIES) ne ""} {
    set memories $::env(WGC_MEMORIES)
}

proc read_text {path} {
    if {![file readable $path]} {
        puts stderr "make_grade: cannot read $path"
        exit 2
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Return the default and the loosest and tightest pin limit of a Liberty file
proc liberty_transitions {path} {
    set text [read_text $path]
    if {![regexp {default_max_transition\s*:\s*"?([0-9.eE+-]+)"?} $text -> default]} {
        puts stderr "make_grade: no default_max_transition in $path"
        exit 2
    }
    set limits {}
    foreach {-> value} [regexp -all -inline {[^_]max_transition\s*:\s*"?([0-9.eE+-]+)"?} $text] {
        lappend limits $value
    }
    if {![llength $limits]} { set limits [list $default] }
    set limits [lsort -real $limits]
    puts "make_grade: read [file tail $path]: default $default, pin limits [lindex $limits 0] to [lindex $limits end] ([llength $limits] pins)"
    return [list $default [lindex $limits 0] [lindex $limits end]]
}

# Return the width and least spacing of a routing layer of the technology LEF
proc lef_layer {text layer} {
    if {![regexp "\nLAYER $layer\\s*\n(.*?)\nEND $layer" $text -> body]} {
        puts stderr "make_grade: no layer $layer in the technology LEF"
        exit 2
    }
    regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width
    if {![regexp {\n\s*SPACING\s+([0-9.]+)\s*;} $body -> spacing]} {
        set table [string range $body [string first SPACINGTABLE $body] end]
        regexp {\n\s*WIDTH\s+[0-9.]+\s+([0-9.]+)\s} $table -> spacing
    }
    if {![info exists width] || ![info exists spacing]} {
        puts stderr "make_grade: no width or spacing for $layer"
        exit 2
    }
    return [list $width $spacing]
}

# Compare one value with the kit's and record the row
set rows {}
set looser 0
proc compare {item kit_value grade_value sense} {
    global rows looser
    if {$grade_value == $kit_value} {
        set verdict equal
    } elseif {($sense eq "below" && $grade_value < $kit_value) || ($sense eq "above" && $grade_value > $kit_value)} {
        set verdict tightens
    } else {
        set verdict LOOSER
        incr looser
        puts "make_grade: FAIL $item: grade $grade_value is looser than the kit's $kit_value"
    }
    lappend rows [list $item $kit_value $grade_value $verdict]
}

file mkdir $out_dir

# Read the cell and memory Liberty
set data_transition [dict get $grade data_transition]
set clock_transition [dict get $grade clock_transition]
foreach {role corner} $corners {
    lassign [liberty_transitions $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib] default tight loose
    compare "Cell data transition, $corner (ns)" $default $data_transition below
    compare "Cell pin transition, $corner (ns)" $loose $data_transition below
    compare "Cell clock transition, $corner (ns)" $default $clock_transition below
}
foreach {role corner} $sram_corners {
    foreach memory $memories {
        lassign [liberty_transitions $kit/sg13g2_sram/lib/${memory}_$corner.lib] default tight loose
        compare "$memory default transition, $corner (ns)" $default $data_transition below
        # Pin limits stay in force because the timer takes the tighter one
        compare "$memory tightest pin transition, $corner (ns)" $tight [expr {min($tight, $data_transition)}] below
        compare "$memory clock pin transition, $corner (ns)" $tight [expr {min($tight, $clock_transition)}] below
    }
}

# Work out the derates; the kit carries none, so its factor is 1
set ocv [dict get $grade ocv]
set late [expr {1.0 + $ocv}]
set early [expr {1.0 - $ocv}]
set slow_late [expr {$late * [dict get $grade slow_late_factor]}]
set fast_early_clock [expr {$early * [dict get $grade fast_early_clock_factor]}]
foreach name {late early slow_late fast_early_clock} {
    set $name [format %.4f [set $name]]
}
compare "Late cell derate, slow" 1.0 $slow_late above
compare "Early cell derate, slow" 1.0 $early below
compare "Late cell derate, typical and fast" 1.0 $late above
compare "Early cell derate, typical" 1.0 $early below
compare "Early clock cell derate, fast" 1.0 $fast_early_clock below
compare "Early data cell derate, fast" 1.0 $early below
compare "Late net derate, every corner" 1.0 $late above
compare "Early net derate, every corner" 1.0 $early below

# Read the trunk layers
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set tech_text [read_text $tech_lef]
set widths {}
set spacings {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lassign [lef_layer $tech_text $layer] width spacing
    puts "make_grade: read $layer: width $width, spacing $spacing"
    if {$layer in {Metal4 Metal5}} {
        set trunk_width [format %.3f [expr {$width * [dict get $grade trunk_width_factor]}]]
        set trunk_spacing [format %.3f [expr {$spacing * [dict get $grade trunk_spacing_factor]}]]
        compare "Clock trunk width, $layer (um)" $width $trunk_width above
        compare "Clock trunk spacing, $layer (um)" $spacing $trunk_spacing above
        lappend widths $layer $trunk_width
        lappend spacings $layer $trunk_spacing
    } else {
        lappend widths $layer $width
        lappend spacings $layer $spacing
    }
}

# Write the comparison
set handle [open $out_dir/grade_comparison.rst w]
puts $handle "Grade against the kit
=====================

Each value of the grade is compared with the value in the installed IHP SG13G2
kit ($kit). A transition limit tightens when it is lower, a late derate,
a trunk width or a trunk spacing when it is higher, and an early derate when it
is lower. The kit carries no derate, so its factor is 1.

.. list-table::
   :header-rows: 1

   * - Item
     - Kit
     - Grade
     - Result"
foreach row $rows {
    lassign $row item kit_value grade_value verdict
    puts $handle "   * - $item\n     - $kit_value\n     - $grade_value\n     - $verdict"
}
close $handle
puts "make_grade: wrote $out_dir/grade_comparison.rst ([llength $rows] values)"

# Stop before writing a grade that is looser than the kit
if {$looser} {
    file delete $out_dir/grade.sdc $out_dir/trunk_ndr.tcl
    puts "make_grade: FAIL: $looser grade values are looser than the kit's, so no grade is written"
    exit 1
}

# Write the SDC part
set handle [open $out_dir/grade.sdc w]
puts $handle "# Ilsan-WGC grade

# Pick the corner role
set grade_role {}
foreach grade_name {SIGNOFF_ROLE SIGNOFF_CORNER} {
    if {\$grade_role eq {} && \[info exists ::env(\$grade_name)\]} { set grade_role \$::env(\$grade_name) }
    if {\$grade_role eq {} && \[info exists ::\$grade_name\]} { set grade_role \[set ::\$grade_name\] }
}
regexp {^(slow|typ|fast)} \$grade_role -> grade_role
if {\$grade_role eq {typ}} { set grade_role typical }

# Derate cells by corner role
# Without a role (the flow, with slow and fast in one session) take the harder factor of both roles at every corner.
switch -- \$grade_role {
    slow {
        set_timing_derate -late -cell_delay $slow_late
        set_timing_derate -early -cell_delay $early
    }
    fast {
        set_timing_derate -late -cell_delay $late
        set_timing_derate -early -clock -cell_delay $fast_early_clock
        set_timing_derate -early -data -cell_delay $early
    }
    typical {
        set_timing_derate -late -cell_delay $late
        set_timing_derate -early -cell_delay $early
    }
    default {
        set_timing_derate -late -cell_delay $slow_late
        set_timing_derate -early -clock -cell_delay $fast_early_clock
        set_timing_derate -early -data -cell_delay $early
    }
}

# Derate nets
set_timing_derate -late -net_delay $late
set_timing_derate -early -net_delay $early

# Limit transitions
# Liberty pin limits below these (the memories' 0.5952 ns at slow) stay in force.
set_max_transition $data_transition \[current_design\]
set_max_transition -clock_path $clock_transition \[all_clocks\]"
close $handle
puts "make_grade: wrote $out_dir/grade.sdc"

# Write the trunk rule
set handle [open $out_dir/trunk_ndr.tcl w]
puts $handle "# Clock trunk rule

# Create the rule once
if {\[\[ord::get_db_block\] findNonDefaultRule clock_trunk\] eq {NULL}} {
    create_ndr -name clock_trunk -width {$widths} -spacing {$spacings}
}"
close $handle
puts "make_grade: wrote $out_dir/trunk_ndr.tcl"

puts "make_grade: PASS: every grade value tightens or keeps the kit's"
