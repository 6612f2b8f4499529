# Clock tree completion

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Hold the spare flip-flops, now that the tree clocks them
set spare_flops [get_cells -quiet spare_*_flop*]
if {![llength $spare_flops]} {
    error "cts: found no spare flip-flops"
}
set_dont_touch $spare_flops
puts "cts: [llength $spare_flops] spare flip-flops held"

# Sort a master into buffer, inverter, clock gate or sink
proc clock_cell_kind {master} {
    set name [$master getName]
    if {[dict exists $::clock_kinds $name]} {
        return [dict get $::clock_kinds $name]
    }
    set lib_cell [lindex [get_lib_cells -quiet $name] 0]
    set kind sink
    if {$lib_cell ne {} && [get_property $lib_cell is_buffer]} {
        set kind buffer
    } elseif {$lib_cell ne {} && [get_property $lib_cell is_inverter]} {
        set kind inverter
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        set kind gate
    }
    dict set ::clock_kinds $name $kind
    return $kind
}
set ::clock_kinds {}

# Walk the clock network from the root port
# Each net is listed with its role: trunk when it drives only tree cells, leaf otherwise.
proc clock_nets {block root} {
    set nets {}
    set queue [list [[$block findBTerm $root] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        set role trunk
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [clock_cell_kind [$inst getMaster]]
            if {$kind eq "sink" || ($kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK")} {
                set role leaf
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        dict set nets [$net getName] [list $net $role]
        lappend queue {*}$next
    }
    return $nets
}

# Find a pin's rising arrival in ns, or nothing where the clock does not reach it
proc rise_arrival {inst pin_name} {
    set pin [get_pins "[$inst getName]/$pin_name"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return {}
    }
    return $arrival
}

# Find a pin's rising arrival at the slow corner, early (min) or late (max), in ns
proc slow_arrival {pin_name min_max} {
    sta::redirect_string_begin
    report_arrival -scene slow -digits 3 [get_pins $pin_name]
    set text [sta::redirect_string_end]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising arrival at $pin_name at the slow corner"
    }
    return [expr {$min_max eq "min" ? $early : $late}]
}

# Time with the built tree
# The flow has dropped SDC_FILE by now, so the mode SDC comes under a name of its own.
set ::clock_tree_built 1
if {![info exists ::env(WGC_MODE_SDC)]} {
    error "cts: WGC_MODE_SDC names no SDC"
}
source $::env(WGC_MODE_SDC)
estimate_parasitics -placement

# Find the capture flip-flops behind the memory outputs, all together and by memory
set capture {}
set memory_capture {}
foreach entry $::macro_clock_pins {
    set macro [$block findInst [lindex $entry 0]]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$iterm getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                if {[clock_cell_kind [$inst getMaster]] eq "buffer"} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                } elseif {[[$load getMTerm] getName] eq "D"} {
                    dict set capture [$inst getName] $inst
                    dict set memory_capture [lindex $entry 0] [$inst getName] $inst
                }
            }
        }
    }
}
if {[dict size $capture] == 0} {
    error "cts: no capture flip-flops found at the memory outputs"
}

# Build the memories' own early branch from the clock port
# The tree's taps are left alone, because a memory buffer on a tap slows every register below it.
source [file join [file dirname [info script]] cts_branch.tcl]

# Put the trunks on the trunk rule and the leaves on the default rule
set rule [$block findNonDefaultRule clock_trunk]
set trunks 0
set leaves 0
dict for {name entry} [clock_nets $block clk_core] {
    lassign $entry net role
    $net setSigType CLOCK
    if {$role eq "trunk"} {
        $net setNonDefaultRule $rule
        incr trunks
    } else {
        $net setNonDefaultRule NULL
        incr leaves
    }
}
puts "cts: $trunks trunk nets on clock_trunk, $leaves leaf nets on the default rule"

# Legalize the branch and report the memory lead
detailed_placement
estimate_parasitics -placement
set macro_arrivals {}
foreach entry $::macro_clock_pins {
    lassign $entry macro_name pin_name
    set arrival [rise_arrival [$block findInst $macro_name] $pin_name]
    if {$arrival eq {}} {
        error "cts: the memory branch does not clock $macro_name/$pin_name"
    }
    puts [format "cts: %s/%s at %.3f ns" $macro_name $pin_name $arrival]
    lappend macro_arrivals $arrival
}
set arrivals {}
dict for {name inst} $capture {
    lappend arrivals {*}[rise_arrival $inst CLK]
}
set capture_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts: memory clock arrival %.3f to %.3f ns, %d capture flip-flops %.3f ns on average, lead %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] [llength $arrivals] $capture_mean \
    [expr {$capture_mean - [tcl::mathfunc::max {*}$macro_arrivals]}] [expr {$capture_mean - [tcl::mathfunc::min {*}$macro_arrivals]}]]

# Report each memory's lead at the slow corner, from the late arrival at its clock pin to the
# earliest arrival at its capture flip-flops, since that is what the read path gains
set leads {}
foreach entry $::macro_clock_pins {
    lassign $entry macro_name pin_name
    if {![dict exists $memory_capture $macro_name]} continue
    set late [slow_arrival "$macro_name/$pin_name" max]
    set early {}
    dict for {name inst} [dict get $memory_capture $macro_name] {
        lappend early [slow_arrival "$name/CLK" min]
    }
    set early [tcl::mathfunc::min {*}$early]
    lappend leads [list [expr {$early - $late}] $macro_name $late $early]
    puts [format "cts: slow lead of %s: late %.3f ns at its clock pin, early %.3f ns at the first of %d capture flip-flops, %.3f ns" \
        $macro_name $late $early [dict size [dict get $memory_capture $macro_name]] [expr {$early - $late}]]
}
lassign [lindex [lsort -real -index 0 $leads] 0] lead macro_name
puts [format "cts: slow lead at least %.3f ns, at %s" $lead $macro_name]
report_clock_skew

# Repair timing on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
