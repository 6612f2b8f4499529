# Hand-off constraints of one mode and corner

proc fail {message} {
    puts "write_sdc_views: FAIL $message"
    exit 1
}

foreach name {MODE CORNER VIEWS GRADE_DIR PDK_ROOT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set project_sdc constraints/wgc_$mode.sdc
set grade_sdc [file normalize $::env(GRADE_DIR)/grade.sdc]
foreach path [list $project_sdc $grade_sdc $views/wgc.v $views/wgc_$corner.spef] {
    if {![file exists $path]} {
        fail "no file $path"
    }
}
set handoff $views/wgc_${mode}_$corner.sdc
file delete $handoff
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
array set role {slow slow typ typical fast fast}

# Read the corner's libraries, the routed netlist and its parasitics
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix($corner).lib
source [file join [file dirname [info script]] memories.tcl]
foreach memory $memory_names {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_suffix($corner).lib
}
read_verilog $views/wgc.v
link_design wgc
read_spef $views/wgc_$corner.spef

# Read the mode's constraints as sign-off does
# The flow's switches are cleared, so scan_en is held in the functional mode and inputs get their driver.
set ::env(SIGNOFF_ROLE) $role($corner)
unset -nocomplain ::env(WGC_SCAN_EN_FREE) ::env(WGC_NO_DRIVERS)
set ::clock_tree_built 1
read_sdc $project_sdc
set_propagated_clock [all_clocks]
puts "write_sdc_views: read $project_sdc on $views/wgc.v with wgc_$corner.spef at the $corner corner"

# Comment rules
# Every rule must match exactly one line of the mode's files, so that a change to them stops this script
# rather than carrying a stale comment or dropping one that gives a reason.
set reference_note "# Each reference pin is the register clock pin nearest the mean clock arrival on this\
    corner's extracted layout, so these delays hold for this layout and corner only."
set rules {}
lappend rules {func} "# The speed grade sets the period: 8.695 ns for wgc (115 MHz) and 8.0 ns for wgc125 (125 MHz)." \
    [list "# The period of this speed grade"]
lappend rules {func} "# The build exports WGC_CORE_PERIOD, and sign-off sets it as a variable of the mode." {}
lappend rules {func shift} "# Propagate clocks once the tree is built" [list "# Propagate clocks on the routed tree"]
lappend rules {func shift} "# Pick the corner role" {}
lappend rules {func shift} "# Derate cells by corner role" [list "# Derate cells at the $corner corner"]
lappend rules {func shift} "# Without a role (the flow, with slow and fast in one session)\
    take the harder factor of both roles at every corner." {}
lappend rules {func} "# The flow leaves it free (WGC_SCAN_EN_FREE), so that shift paths get hold repair\
    at the tighter core period." {}
lappend rules {func} "# The timing views are written without the drivers, because a view counts the driver\
    into every arc." {}
lappend rules {func} "# In the flow alone, also hold the register inputs to the core clock's mean arrival,\
    as scan shift" {}
lappend rules {func} "# times them, because the flow repairs one mode and the register flip-flops sit behind\
    the divider gate." {}
lappend rules {func} "# Port budgets from the mean clock arrival at the port registers" \
    [list "# Port budgets from the mean clock arrival at the port registers" $reference_note]
lappend rules {shift} "# Port budgets: a quarter of the shift period each way" \
    [list "# Port budgets: a quarter of the shift period each way" $reference_note]
set rule_count {}
foreach {modes line replacement} $rules {
    if {$mode in $modes} {
        dict set rule_count $line 0
    }
}

# Split a constraint file into comment groups and whole commands
proc read_items {path} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set items {}
    set command {}
    set blank 1
    set group {}
    foreach line $lines {
        if {$command ne {}} {
            append command "\n" $line
        } elseif {[regexp {^\s*#} $line]} {
            if {$group eq {}} {
                set group_blank $blank
            }
            lappend group [string trim $line]
            continue
        } elseif {[string trim $line] eq {}} {
            if {$group ne {}} {
                lappend items [list comment $group_blank $group]
                set group {}
            }
            set blank 1
            continue
        } else {
            set command $line
        }
        if {$group ne {}} {
            lappend items [list comment $group_blank $group]
            set group {}
        }
        set blank 0
        if {[info complete $command] && ![regexp {(^|[^\\])(\\\\)*\\$} $command]} {
            if {[regexp {\n\s*#} $command]} {
                fail "$path has a comment inside the block starting '[lindex [split $command "\n"] 0]',\
                    which cannot be carried over: move it above the block"
            }
            lappend items [list command $command]
            set command {}
        }
    }
    if {$command ne {}} {
        fail "$path ends inside a command"
    }
    if {$group ne {}} {
        lappend items [list comment $group_blank $group]
    }
    return $items
}

# Apply the comment rules to one group
proc apply_rules {lines} {
    set kept {}
    foreach line $lines {
        set matched 0
        foreach {modes text replacement} $::rules {
            if {$::mode in $modes && $line eq $text} {
                dict incr ::rule_count $text
                lappend kept {*}$replacement
                set matched 1
            }
        }
        if {!$matched} {
            if {[regexp {WGC_[A-Z_]+|GRADE_DIR|SIGNOFF_|clock_tree_built|::env} $line]} {
                fail "no rule for the comment '$line', which names a switch of the flow"
            }
            lappend kept $line
        }
    }
    return $kept
}

# Hand-off text
# Comments wait in pending until a constraint below them is written, so a label over a block that
# sets nothing in this mode is not carried over.
set output {}
set pending {}

proc flush_comments {} {
    set first 1
    foreach {blank lines} $::pending {
        if {$first && $blank} {
            lappend ::output ""
        }
        lappend ::output {*}$lines
        set first 0
    }
    set ::pending {}
}

# Objects
# Object queries in the recorder return a token that stands for the query's text.
set object_text {}

proc object_token {text} {
    set token "sdc_object:[dict size $::object_text]:"
    dict set ::object_text $token $text
    return $token
}

proc object_query {command args} {
    object_token "\[[list $command {*}$args]\]"
}

proc record_command {command args} {
    set words [list $command]
    foreach word $args {
        if {[dict exists $::object_text $word]} {
            lappend words [dict get $::object_text $word]
        } elseif {[string match *sdc_object:* $word]} {
            fail "$command takes a list of objects ($word), which cannot be written back as one query"
        } else {
            lappend words [list $word]
        }
    }
    flush_comments
    lappend ::output [join $words " "]
    incr ::constraint_count
}

# Reference pin of a clock, from the port budget procedures that the constraints sourced
proc reference_clock {clock} {
    set found [at_mean_arrival $clock]
    if {![dict exists $found -reference_pin]} {
        fail "at_mean_arrival $clock gave no reference pin ($found), although the tree is built"
    }
    set pin [dict get $found -reference_pin]
    set name [get_full_name $pin]
    set again [get_pins -quiet $name]
    if {[llength $again] != 1 || [get_full_name [lindex $again 0]] ne $name} {
        fail "the reference pin $name of $clock is not found again by its name"
    }
    puts "write_sdc_views: $clock counts from $name"
    dict set found -reference_pin [object_token "\[[list get_pins $name]\]"]
    return $found
}

# Walk one file, command by command, in the recorder
proc walk_file {path} {
    set items [read_items $path]
    set first [lindex $items 0]
    if {[lindex $first 0] ne "comment" || [llength [lindex $first 2]] != 1} {
        fail "$path does not begin with a title line"
    }
    if {$::title eq {}} {
        set ::title [lindex $first 2 0]
    }
    foreach item [lrange $items 1 end] {
        if {[lindex $item 0] eq "comment"} {
            set lines [apply_rules [lindex $item 2]]
            if {$lines ne {}} {
                lappend ::pending [lindex $item 1] $lines
            }
        } elseif {[catch {recorder eval [lindex $item 1]} message]} {
            fail "$path: '[lindex [split [lindex $item 1] "\n"] 0]' failed: $message"
        }
    }
}

# Let the mode's constraints source the grade, and nothing but the grade and the port budget procedures
proc source_file {path} {
    set normal [file normalize $path]
    if {$normal eq $::grade_sdc} {
        walk_file $normal
        incr ::grade_count
        return
    }
    set handle [open $normal]
    set text [read $handle]
    close $handle
    if {[regexp {proc at_mean_arrival} $text]} {
        return
    }
    fail "the constraints source $path, which is neither the grade nor the port budget procedures"
}

# Evaluate the mode's constraints again in a bare interpreter, which has only Tcl itself
# Each constraint is recorded with its arguments resolved, and the switches take sign-off's branch.
# The recorder gets sign-off's settings of its own, because it starts from the environment of the process.
interp create recorder
recorder eval [list set ::clock_tree_built 1]
recorder eval [list set ::env(SIGNOFF_ROLE) $::env(SIGNOFF_ROLE)]
recorder eval {unset -nocomplain ::env(WGC_SCAN_EN_FREE) ::env(WGC_NO_DRIVERS)}
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_clock_gating_check set_timing_derate
    set_max_transition set_max_capacitance set_max_fanout set_case_analysis set_logic_zero set_logic_one
    set_driving_cell set_drive set_input_transition set_load set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_data_check
    set_min_pulse_width set_max_time_borrow group_path
}
foreach command $sdc_commands {
    interp alias recorder $command {} record_command $command
}
set object_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers current_design
}
foreach command $object_commands {
    interp alias recorder $command {} object_query $command
}
interp alias recorder at_mean_arrival {} reference_clock
interp alias recorder source {} source_file
set title {}
set constraint_count 0
set grade_count 0
walk_file $project_sdc
if {$pending ne {}} {
    fail "comments at the end of $project_sdc stand over no constraint: [join $pending { }]"
}
if {$grade_count != 1} {
    fail "the grade was sourced $grade_count times, not once"
}
dict for {line count} $rule_count {
    if {$count != 1} {
        fail "the comment rule for '$line' matched $count lines, not exactly one"
    }
}

# Check that the text sets constraints only
# It is run in an interpreter with every Tcl command hidden, so a variable, a test or a source fails there.
proc no_operation {args} {}
interp create -safe plain
foreach command [plain eval {info commands}] {
    interp hide plain $command
}
foreach command [concat $sdc_commands $object_commands] {
    interp alias plain $command {} no_operation
}
if {[catch {plain invokehidden eval [join $output "\n"]} message]} {
    fail "the hand-off text is not plain constraints: $message"
}

# Write the hand-off file
set handle [open $handoff w]
puts $handle "$title at the $corner corner"
puts $handle "# Written by scripts/write_sdc_views.tcl from $project_sdc and the grade, and must not be edited."
puts $handle [join $output "\n"]
close $handle
puts "write_sdc_views: wrote $handoff with $constraint_count constraints"
