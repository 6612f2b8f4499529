# Clock arrival at every sink

# Read the layout
source [file join [file dirname [info script]] read_layout.tcl]
read_layout clock_sinks {SPEF SDC CORNER GRADE_DIR}
if {![file exists $::env(SPEF)]} {
    puts "clock_sinks: FAIL no file $::env(SPEF)"
    exit 1
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the corner's libraries
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
source [file join [file dirname [info script]] memories.tcl]
foreach memory $memory_names {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
puts "clock_sinks: read $::env(DEF) at the $corner corner"

# Annotate the parasitics and time the mode with the built tree
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $corner
read_sdc $::env(SDC)
puts "clock_sinks: parasitics from $::env(SPEF), mode from $::env(SDC)"

# Sort a master into buffer, inverter, clock gate or sink
set kinds {}
proc cell_kind {master} {
    set name [$master getName]
    if {![dict exists $::kinds $name]} {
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
    }
    return [dict get $::kinds $name]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [microns [$wire getLength]]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [microns [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
}

proc arrival {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
        return {}
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return {}
    }
    return $value
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Find the tree cells above a net, root first
# Each entry is the cell, its input pin and its output pin. A net driven by the port has none.
set paths {}
proc tree_path {net} {
    set name [$net getName]
    if {[dict exists $::paths $name]} {
        return [dict get $::paths $name]
    }
    set path {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set input NULL
        if {[cell_kind [$inst getMaster]] eq "gate"} {
            set input [$inst findITerm CLK]
        } else {
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                    set input $candidate
                    break
                }
            }
        }
        if {$input ne "NULL"} {
            set path [concat [tree_path [$input getNet]] [list [list $inst $input $iterm]]]
        }
        break
    }
    dict set ::paths $name $path
    return $path
}

# Read every clock pin of a flip-flop or memory
# A sink's record: pin name, arrival, x, y, depth, leaf driver, its master, leaf net, leaf sinks,
# leaf wire, distance from the leaf driver, gates on the way, buffers not built by the tree, leaf driver delay, leaf wire delay,
# worst setup slack at D and from Q.
set die [$block getDieArea]
puts [format "clock_sinks: die %.1f by %.1f um" [microns [$die dx]] [microns [$die dy]]]
set groups {}
set sink_nets {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [get_full_name $pin]
    set iterm [$inst findITerm [lindex [split $name /] end]]
    set group [expr {[[$inst getMaster] getType] eq "BLOCK" ? "memories" : "flip-flops"}]
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        continue
    }
    set net [$iterm getNet]
    set path [tree_path $net]
    dict set sink_nets [$net getName] 1
    # Take a buffer that the tree builder or the memory branch did not name for a repair buffer
    set gates {}
    set foreign {}
    foreach stage $path {
        set cell [lindex $stage 0]
        if {[cell_kind [$cell getMaster]] eq "gate"} {
            lappend gates [$cell getName]
        }
        if {[cell_kind [$cell getMaster]] ne "gate" && ![regexp {^(clkbuf|clkload|clkinv|memory_clock)} [$cell getName]]} {
            lappend foreign [$cell getName]
        }
    }
    lassign [pin_center $iterm] x y
    set driver {}
    set master {}
    set spread 0.0
    set driver_delay 0.0
    set wire_delay 0.0
    if {[llength $path] > 0} {
        lassign [lindex $path end] cell input output
        set driver [$cell getName]
        set master [[$cell getMaster] getName]
        set spread [distance [pin_center $output] [list $x $y]]
        set in_arrival [arrival "$driver/[[$input getMTerm] getName]"]
        set out_arrival [arrival "$driver/[[$output getMTerm] getName]"]
        if {$in_arrival ne {} && $out_arrival ne {}} {
            set driver_delay [expr {$out_arrival - $in_arrival}]
            set wire_delay [expr {$value - $out_arrival}]
        }
    }
    set slacks {D {} Q {}}
    foreach data_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        set pin_name [get_property $data_pin lib_pin_name]
        if {$pin_name in {D Q}} {
            set slack [get_property $data_pin slack_max]
            dict set slacks $pin_name [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : {}}]
        }
    }
    foreach clock [get_property $pin clocks] {
        dict lappend groups "[get_name $clock] $group" [list $name $value [microns $x] [microns $y] [llength $path] \
            $driver $master [$net getName] [sink_count $net] [wire_length $net] $spread $gates $foreign $driver_delay $wire_delay \
            [dict get $slacks D] [dict get $slacks Q]]
    }
}

foreach group {"clk_core flip-flops" "clk_core memories"} {
    if {![dict exists $groups $group]} {
        puts "clock_sinks: FAIL no timed clock pin among the $group"
        exit 1
    }
}

# Print one sink and the cells above it
proc figure {value} {
    if {$value eq {}} {
        return -
    }
    return [format %.3f $value]
}

proc show_sink {label record} {
    lassign $record name value x y depth driver master net sinks wire spread gates foreign driver_delay wire_delay d_slack q_slack
    puts [format "clock_sinks: %s %-52s %.3f ns at (%.1f, %.1f) um, depth %d, leaf %s (%s, %d sinks, %.1f um of wire, %.1f um away), gates {%s}, not from the tree {%s}, setup slack D %s Q %s ns" \
        $label $name $value $x $y $depth $driver $master $sinks $wire $spread [join $gates] [join $foreign] \
        [figure $d_slack] [figure $q_slack]]
}

proc show_path {name} {
    set inst_name [join [lrange [split $name /] 0 end-1] /]
    set inst [[ord::get_db_block] findInst $inst_name]
    set iterm [$inst findITerm [lindex [split $name /] end]]
    puts [format "clock_sinks:   %-44s %-16s %8s %8s %6s %9s %s" cell master "in (ns)" "out (ns)" sinks "wire (um)" "place (um)"]
    foreach stage [tree_path [$iterm getNet]] {
        lassign $stage cell input output
        set cell_name [$cell getName]
        lassign [pin_center $output] x y
        set in_arrival [arrival "$cell_name/[[$input getMTerm] getName]"]
        set out_arrival [arrival "$cell_name/[[$output getMTerm] getName]"]
        puts [format "clock_sinks:   %-44s %-16s %8s %8s %6d %9.1f (%.1f, %.1f)" $cell_name [[$cell getMaster] getName] \
            [figure $in_arrival] [figure $out_arrival] \
            [sink_count [$output getNet]] [wire_length [$output getNet]] [microns $x] [microns $y]]
    }
    puts [format "clock_sinks:   %-44s %-16s %8.3f" $name sink [arrival $name]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc quantile {sorted share} {
    return [lindex $sorted [expr {min([llength $sorted] - 1, int(floor($share * [llength $sorted])))}]]
}

# Report each group
foreach group [lsort [dict keys $groups]] {
    set records [lsort -real -index 1 [dict get $groups $group]]
    set values {}
    foreach record $records {
        lappend values [lindex $record 1]
    }
    set low [lindex $values 0]
    set high [lindex $values end]
    puts [format "clock_sinks: %s: %d pins, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $group [llength $values] $low $high [mean $values] [expr {$high - $low}]]
    puts [format "clock_sinks: %s: quantiles 1%% %.3f, 10%% %.3f, 50%% %.3f, 90%% %.3f, 99%% %.3f ns" $group \
        [quantile $values 0.01] [quantile $values 0.10] [quantile $values 0.50] [quantile $values 0.90] [quantile $values 0.99]]

    # Show the memories whole
    if {[string match "* memories" $group]} {
        foreach record $records {
            show_sink memory $record
        }
        continue
    }

    # Show the earliest and latest sinks
    set shown [expr {min(10, [llength $records])}]
    foreach record [lrange $records 0 [expr {$shown - 1}]] {
        show_sink "$group earliest" $record
    }
    foreach record [lreverse [lrange $records end-[expr {$shown - 1}] end]] {
        show_sink "$group latest" $record
    }
    puts "clock_sinks: $group: tree path of the earliest sink"
    show_path [lindex $records 0 0]
    puts "clock_sinks: $group: tree path of the latest sink"
    show_path [lindex $records end 0]

    # Count the arrivals in steps of 20 ps
    set step 0.020
    set bins {}
    foreach value $values {
        dict incr bins [expr {int(floor($value / $step))}]
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        puts [format "clock_sinks: %s: %.3f to %.3f ns %5d" $group [expr {$bin * $step}] [expr {($bin + 1) * $step}] [dict get $bins $bin]]
    }

    # Sort the sinks by depth, leaf size, leaf master, gates and repair buffers
    foreach {title index} {
        depth 4
        "sinks on the leaf net" 8
        "leaf master" 6
        "gates on the way" 11
        "buffers not built by the tree" 12
    } {
        set split {}
        foreach record $records {
            set key [lindex $record $index]
            if {$index == 11 || $index == 12} {
                set key [expr {[llength $key] == 0 ? "none" : [join $key ,]}]
            }
            dict lappend split $key [lindex $record 1]
        }
        foreach key [lsort -dictionary [dict keys $split]] {
            set part [lsort -real [dict get $split $key]]
            puts [format "clock_sinks: %s by %s: %-30s %5d pins, %.3f to %.3f ns, mean %.3f ns" $group $title \
                [string range $key 0 59] [llength $part] [lindex $part 0] [lindex $part end] [mean $part]]
        }
    }

    # Compare the latest and earliest hundred with the rest
    set count [expr {min(100, [llength $records] / 4)}]
    foreach {label part} [list "earliest $count" [lrange $records 0 [expr {$count - 1}]] \
                               "latest $count" [lrange $records end-[expr {$count - 1}] end] all $records] {
        set wires {}
        set spreads {}
        set sinks {}
        set depths {}
        set driver_delays {}
        set wire_delays {}
        set d_slacks {}
        set q_slacks {}
        set registers {}
        foreach record $part {
            regexp {^[^.]+(\.[A-Za-z_]+)?} [lindex $record 0] register
            dict incr registers $register
            lassign [lrange $record 15 16] d_slack q_slack
            if {$d_slack ne {}} {
                lappend d_slacks $d_slack
            }
            if {$q_slack ne {}} {
                lappend q_slacks $q_slack
            }
            lappend depths [lindex $record 4]
            lappend sinks [lindex $record 8]
            lappend wires [lindex $record 9]
            lappend spreads [lindex $record 10]
            lappend driver_delays [lindex $record 13]
            lappend wire_delays [lindex $record 14]
        }
        puts [format "clock_sinks: %s %s: mean depth %.2f, leaf sinks %.2f, leaf wire %.1f um, distance from the leaf %.1f um (farthest %.1f), leaf cell delay %.3f ns, leaf wire delay %.3f ns" \
            $group $label [mean $depths] [mean $sinks] [mean $wires] [mean $spreads] [tcl::mathfunc::max {*}$spreads] \
            [mean $driver_delays] [mean $wire_delays]]
        puts [format "clock_sinks: %s %s: setup slack at D %.3f ns worst, %.3f ns mean, from Q %.3f ns worst, %.3f ns mean" \
            $group $label [tcl::mathfunc::min {*}$d_slacks] [mean $d_slacks] [tcl::mathfunc::min {*}$q_slacks] [mean $q_slacks]]
        if {$label ne "all"} {
            puts "clock_sinks: $group $label: registers [join [lrange [lsort -integer -decreasing -stride 2 -index 1 $registers] 0 11]]"
        }
    }

    # Sort the sinks by their top module
    set modules {}
    foreach record $records {
        dict lappend modules [lindex [split [lindex $record 0] .] 0] [lindex $record 1]
    }
    foreach module [lsort [dict keys $modules]] {
        set part [lsort -real [dict get $modules $module]]
        puts [format "clock_sinks: %s by module: %-30s %5d pins, %.3f to %.3f ns, mean %.3f ns" $group \
            [string range $module 0 29] [llength $part] [lindex $part 0] [lindex $part end] [mean $part]]
    }

    # Sort the sinks by the branch that they hang on, two to four levels below the root
    foreach level {2 3 4} {
        set branches {}
        foreach record $records {
            set inst_name [join [lrange [split [lindex $record 0] /] 0 end-1] /]
            set inst [$block findInst $inst_name]
            set path [tree_path [[$inst findITerm [lindex [split [lindex $record 0] /] end]] getNet]]
            set key [expr {[llength $path] > $level ? [[lindex $path $level 0] getName] : "(above)"}]
            dict lappend branches $key [lindex $record 1]
        }
        set rows {}
        dict for {key part} $branches {
            set part [lsort -real $part]
            lappend rows [list $key [llength $part] [lindex $part 0] [lindex $part end] [mean $part]]
        }
        foreach row [lsort -real -decreasing -index 4 $rows] {
            puts [format "clock_sinks: %s by branch at level %d: %-34s %5d pins, %.3f to %.3f ns, mean %.3f ns" \
                $group $level {*}$row]
        }
    }
}

# Count the tree cells by role and master, with the delay of each stage
# A stage runs from the output of the cell above to the output of this one, so it holds the wire between them.
set cells {}
foreach net_name [dict keys $sink_nets] {
    set path [dict get $paths $net_name]
    set above clk_core
    foreach stage $path {
        lassign $stage cell input output
        set cell_name [$cell getName]
        set role [expr {$stage eq [lindex $path end] ? "leaf" : "inner"}]
        if {![dict exists $cells $cell_name] || $role eq "leaf"} {
            dict set cells $cell_name [list $role [[$cell getMaster] getName] $above "$cell_name/[[$output getMTerm] getName]" \
                [wire_length [$output getNet]]]
        }
        set above "$cell_name/[[$output getMTerm] getName]"
    }
}
set stages {}
dict for {cell_name entry} $cells {
    lassign $entry role master above output wire
    set start [expr {$above eq "clk_core" ? [get_property [get_ports clk_core] arrival_max_rise] : [arrival $above]}]
    set end [arrival $output]
    if {$start ne {} && $end ne {}} {
        dict lappend stages "$role $master" [list [expr {$end - $start}] $wire]
    }
}
foreach key [lsort -dictionary [dict keys $stages]] {
    set delays {}
    set wires {}
    foreach item [dict get $stages $key] {
        lappend delays [lindex $item 0]
        lappend wires [lindex $item 1]
    }
    puts [format "clock_sinks: tree cells %-28s %5d, stage %.3f ns mean, %.3f ns at most, output wire %.1f um mean" \
        $key [llength $delays] [mean $delays] [tcl::mathfunc::max {*}$delays] [mean $wires]]
}

# Count the inner cells of each branch three levels below the root
set mixes {}
foreach net_name [dict keys $sink_nets] {
    set path [dict get $paths $net_name]
    if {[llength $path] < 5} {
        continue
    }
    set branch [[lindex $path 3 0] getName]
    foreach stage [lrange $path 3 end-1] {
        dict set mixes $branch [[lindex $stage 0] getName] [[[lindex $stage 0] getMaster] getName]
    }
}
foreach branch [lsort [dict keys $mixes]] {
    set counts {}
    dict for {cell_name master} [dict get $mixes $branch] {
        dict incr counts $master
    }
    set text {}
    foreach master [lsort -dictionary [dict keys $counts]] {
        lappend text "$master [dict get $counts $master]"
    }
    puts "clock_sinks: inner cells below $branch: [join $text {, }]"
}
puts "clock_sinks: done"
