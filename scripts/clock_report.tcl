# Clock tree report

set failures 0

proc fail {message} {
    puts "clock_report: FAIL $message"
    incr ::failures
}

# Check the inputs
# Clock figures are taken from extracted wires only, so a missing SPEF fails rather than falls back to estimates.
foreach name {DEF SDC SPEF CORNER GRADE_DIR PDK_ROOT} {
    if {![info exists ::env($name)]} {
        puts "clock_report: FAIL $name is not set (DEF and SDC name the layout and the mode, CORNER is slow or fast, SPEF the parasitics)"
        exit 1
    }
}
foreach name {DEF SDC SPEF} {
    if {![file exists $::env($name)]} {
        puts "clock_report: FAIL no file $::env($name)"
        exit 1
    }
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set corner $::env(CORNER)
set liberty_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# Read one corner, as sign-off does
# The flow's copy of the technology LEF carries the via rules that its DEF names.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
if {[info exists ::env(FLOW_HOME)]} {
    set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
}
read_lef $tech_lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$liberty_corner.lib
source [file join [file dirname [info script]] memories.tcl]
foreach memory $memory_names {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "clock_report: read $::env(DEF) at the $corner corner"

# Annotate the extracted parasitics
read_spef $::env(SPEF)
puts "clock_report: parasitics extracted ($::env(SPEF))"

# Time the mode with the built tree, with the grade of this corner
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $corner
read_sdc $::env(SDC)

# Sort a master into buffer, inverter, clock gate or sink
proc clock_cell_kind {master} {
    set name [$master getName]
    if {[dict exists $::kinds $name]} {
        return [dict get $::kinds $name]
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
    dict set ::kinds $name $kind
    return $kind
}
set kinds {}

# Gather the clock pins of flip-flops and memories by clock
set groups {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set group [expr {[[$inst getMaster] getType] eq "BLOCK" ? "memories" : "flip-flops"}]
    foreach clock [get_property $pin clocks] {
        dict lappend groups "[get_name $clock] $group" $pin
    }
}

# Report insertion delay and skew by group
# Skew is the spread of the late rising arrival over the group's clock pins.
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend values $arrival
        }
    }
    return $values
}
puts [format "%-24s %7s %9s %9s %9s %9s" group pins "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
set means {}
foreach group [lsort [dict keys $groups]] {
    set values [arrivals [dict get $groups $group]]
    if {[llength $values] == 0} {
        fail "$group has no timed clock pin"
        continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $mean
    puts [format "%-24s %7d %9.3f %9.3f %9.3f %9.3f" $group [llength $values] $low $mean $high [expr {$high - $low}]]
}
foreach group {"clk_core flip-flops" "clk_reg flip-flops" "clk_core memories"} {
    if {![dict exists $means $group]} {
        fail "no $group found"
    }
}
if {[dict exists $means "clk_core memories"] && [dict exists $means "clk_core flip-flops"]} {
    set flop_mean [dict get $means "clk_core flip-flops"]
    foreach pin [dict get $groups "clk_core memories"] {
        set arrival [get_property $pin arrival_max_rise]
        puts [format "clock_report: %-40s %.3f ns, %.3f ns ahead of the core flip-flops" [get_full_name $pin] $arrival [expr {$flop_mean - $arrival}]]
    }
    puts [format "clock_report: memories lead the core flip-flops by %.3f ns on average" \
        [expr {$flop_mean - [dict get $means "clk_core memories"]}]]
}
foreach group {"clk_core flip-flops" "clk_reg flip-flops"} {
    set values [arrivals [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]]
    if {[llength $values] > 0} {
        puts [format "clock_report: %s skew %.3f ns" $group [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
}

# Where the skew comes from: the spread between percentiles, and the earliest and latest flip-flops with
# their leaf drivers and places
proc leaf_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return "-"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return "-"
}
if {[dict exists $groups "clk_core flip-flops"]} {
    set timed {}
    foreach pin [dict get $groups "clk_core flip-flops"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend timed [list $arrival $pin]
        }
    }
    set timed [lsort -real -index 0 $timed]
    set count [llength $timed]
    if {$count > 0} {
        set percentile {}
        foreach share {0.01 0.50 0.99} {
            lappend percentile [lindex $timed [expr {min($count - 1, int($share * $count))}] 0]
        }
        puts [format "clock_report: clk_core flip-flop arrivals: 1%% %.3f, median %.3f, 99%% %.3f ns, 1%% to 99%% %.3f ns" \
            {*}$percentile [expr {[lindex $percentile 2] - [lindex $percentile 0]}]]
        foreach {label entries} [list earliest [lrange $timed 0 4] latest [lreverse [lrange $timed end-4 end]]] {
            foreach entry $entries {
                lassign $entry arrival pin
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                lassign [$inst getLocation] x y
                puts [format "clock_report: %s %.3f ns %s from %s at (%.1f, %.1f) um" $label $arrival [$inst getName] \
                    [leaf_driver $inst] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
    }
}
report_clock_skew

# Walk the clock network from the root port
# A trunk net drives only tree cells, a leaf net reaches a flip-flop, a memory or another sink.
set trunks {}
set leaves 0
set clock_nets {}
set queue [list [[$block findBTerm clk_core] getNet]]
set seen {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    lappend clock_nets $net
    set role trunk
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
                lappend queue [$output getNet]
            }
        }
    }
    if {$role eq "trunk"} {
        lappend trunks $net
    } else {
        incr leaves
    }
}
puts "clock_report: [llength $trunks] trunk nets and $leaves leaf nets below clk_core"

# Hold every pin of the clock network to the grade's clock transition limit
# The pins are the tree cells' inputs and outputs and the clock pins of the flip-flops, memories and gates
# on every net that the walk reached.
set handle [open $::env(GRADE_DIR)/grade.sdc]
set grade [read $handle]
close $handle
if {![regexp {set_max_transition -clock_path ([0-9.]+)} $grade -> clock_limit]} {
    puts "clock_report: FAIL no clock transition limit in $::env(GRADE_DIR)/grade.sdc"
    exit 1
}
set worst_by_kind {}
set pin_counts {}
set over {}
set untimed 0
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set kind [clock_cell_kind $master]
        if {[$iterm isOutputSignal]} {
            set place "tree cell outputs"
        } elseif {$kind eq "sink"} {
            set place [expr {[$master getType] eq "BLOCK" ? "memory clock pins" : "flip-flop clock pins"}]
        } elseif {$kind eq "gate"} {
            set place "clock gate inputs"
        } else {
            set place "tree cell inputs"
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        if {![string is double -strict $slew]} {
            incr untimed
            continue
        }
        dict incr pin_counts $place
        if {![dict exists $worst_by_kind $place] || $slew > [lindex [dict get $worst_by_kind $place] 0]} {
            dict set worst_by_kind $place [list $slew $name]
        }
        if {$slew > $clock_limit} {
            lappend over [list $slew $name]
        }
    }
}
puts [format "%-24s %7s %12s  %s" "clock network" pins "worst (ns)" pin]
set worst_slew {0 -}
dict for {place figures} $worst_by_kind {
    lassign $figures slew name
    puts [format "%-24s %7d %12.3f  %s" $place [dict get $pin_counts $place] $slew $name]
    if {$slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew $name]
    }
}
puts [format "clock_report: worst clock transition %.3f ns at %s, against the grade's %s ns" {*}$worst_slew $clock_limit]
if {$untimed > 0} {
    fail "$untimed clock network pins have no transition"
}
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    fail [format "clock transition %.3f ns at %s is above %s ns" {*}$item $clock_limit]
}
if {[llength $over] > 10} {
    fail "[expr {[llength $over] - 10}] more clock network pins are above $clock_limit ns"
}

# Report every trunk net's layers and widths
# Trunk wire must lie on Metal4 or Metal5 at the rule's width. A piece on a lower layer, or narrower
# than the rule, passes only as a pin stub or a via patch. A stub lies wholly within the stub reach of
# one pin's shape, and a pin carries no more stub wire than the long side of its shape grown by that
# reach. A patch is no longer than the patch size on either side and covers a via of the net. Every
# other piece is a failure.
set trunk_layers {Metal4 Metal5}
set stub_reach 3.0
set patch_size 1.0
puts [format "clock_report: a stub lies within %.1f um of one pin, a via patch is at most %.1f um a side" $stub_reach $patch_size]
set tech [$db getTech]
set rule_widths {}
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
    fail "no clock_trunk rule in the layout"
} else {
    foreach layer $trunk_layers {
        set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
        dict set rule_widths $layer [expr {double([$layer_rule getWidth]) / $dbu}]
    }
}
puts [format "%-40s %-12s %s" net rule "layer: length (um) at width (um), stubs"]
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set stub_total 0.0
set stub_pins 0
set patch_total 0
foreach net $trunks {
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]

    # Grow each pin's shape by the stub reach
    set reach [expr {round($stub_reach * $dbu)}]
    set pins {}
    set stub_limits {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [$iterm getName] [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        dict set stub_limits [$iterm getName] [expr {(max([$box dx], [$box dy]) + 2.0 * $reach) / $dbu}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [$bterm getName] [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        dict set stub_limits [$bterm getName] [expr {(max([$box dx], [$box dy]) + 2.0 * $reach) / $dbu}]
    }

    # Sort the wire into runs and stubs
    set usage {}
    set stubs {}
    set strays {}
    set patches 0
    set pieces {}
    set vias {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                } else {
                    lappend pieces [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    foreach piece $pieces {
        lassign $piece layer shape_x0 shape_y0 shape_x1 shape_y1
        set length [expr {double(max($shape_x1 - $shape_x0, $shape_y1 - $shape_y0)) / $dbu}]
        set width [expr {double(min($shape_x1 - $shape_x0, $shape_y1 - $shape_y0)) / $dbu}]
        if {$layer in $trunk_layers && [dict exists $rule_widths $layer] && $width >= [dict get $rule_widths $layer] - 1e-6} {
            dict set usage $layer [expr {[dict exists $usage $layer] ? [dict get $usage $layer] + $length : $length}]
            continue
        }
        set owner {}
        foreach pin $pins {
            lassign $pin name x0 y0 x1 y1
            if {$shape_x0 >= $x0 && $shape_y0 >= $y0 && $shape_x1 <= $x1 && $shape_y1 <= $y1} {
                set owner $name
                break
            }
        }
        if {$owner ne {}} {
            dict set stubs $owner [expr {[dict exists $stubs $owner] ? [dict get $stubs $owner] + $length : $length}]
            continue
        }
        set patch 0
        if {$length <= $patch_size + 1e-6} {
            foreach via $vias {
                lassign $via x0 y0 x1 y1
                if {$x0 < $shape_x1 && $x1 > $shape_x0 && $y0 < $shape_y1 && $y1 > $shape_y0} {
                    set patch 1
                    break
                }
            }
        }
        if {$patch} {
            incr patches
            incr patch_total
        } else {
            lappend strays [format "%.1f um at %s um on %s at (%.2f %.2f)-(%.2f %.2f)" $length $width $layer [expr {$shape_x0/double($dbu)}] [expr {$shape_y0/double($dbu)}] [expr {$shape_x1/double($dbu)}] [expr {$shape_y1/double($dbu)}]]
        }
    }
    set text {}
    dict for {layer length} $usage {
        lappend text [format "%s: %.1f at %s" $layer $length [dict get $rule_widths $layer]]
    }
    set longest 0.0
    dict for {owner length} $stubs {
        set longest [expr {max($longest, $length)}]
        set stub_total [expr {$stub_total + $length}]
        incr stub_pins
    }
    lappend text [format "stubs at %d pins, %.1f um at most, %d via patches" [dict size $stubs] $longest $patches]
    puts [format "%-40s %-12s %s" [$net getName] $rule_name [join $text ", "]]

    # Hold the trunk to its layers, rule and width
    if {[llength $pieces] == 0} {
        fail "trunk [$net getName] is not routed"
    }
    if {$rule_name ne "clock_trunk"} {
        fail "trunk [$net getName] is on the $rule_name rule"
    }
    foreach stray $strays {
        fail "trunk [$net getName] has $stray away from every pin"
    }
    dict for {owner length} $stubs {
        if {$length > [dict get $stub_limits $owner] + 1e-6} {
            fail [format "trunk %s has %.1f um of stubs at %s, over %.1f um" [$net getName] $length $owner [dict get $stub_limits $owner]]
        }
    }
}
puts [format "clock_report: %d trunk nets, stubs at %d pins, %.1f um of stub wire and %d via patches in all" \
    [llength $trunks] $stub_pins $stub_total $patch_total]

# Report the result
if {$failures > 0} {
    puts "clock_report: FAIL, $failures problems"
    exit 1
}
puts "clock_report: PASS"
