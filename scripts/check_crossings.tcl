# Channel mouth and street crossings

# Run by the layout tool with ODB (a global-routed database) in the environment, and optionally
# OUT (a table of the counts); make check-crossings does so.
set script_dir [file dirname [file normalize [info script]]]
set failures 0
proc fail {message} {
    puts "check_crossings: FAIL $message"
    incr ::failures
}
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "check_crossings: FAIL no global-routed database (ODB)"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
puts "check_crossings: read $::env(ODB)"

# Read the global-route layer adjustments from the flow's own settings
# The floorplan's settings and then the global route's are sourced with the routing commands
# replaced by a record of the adjustments, so that the count derates tracks as the router did.
set ::adjustments {}
proc set_global_routing_layer_adjustment {layer value} {
    dict set ::adjustments $layer $value
}
proc set_routing_layers {args} {}
set ::env(WGC_TOOL_PRE_GLOBAL_ROUTE) ""
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join $script_dir .. flow fastroute.tcl]
source [file join $script_dir .. flow route_layers.tcl]
puts "check_crossings: global-route adjustments [join [lmap {layer value} $::adjustments {format "%s %.2f" $layer $value}] {, }]"

# Check that the database holds the global route
set routed 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr routed
    }
}
if {$routed == 0} {
    puts "check_crossings: FAIL $::env(ODB) holds no global route"
    exit 1
}
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts "check_crossings: $routed nets with global routes, gcells [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]] um"

# Snap a coordinate to the nearest gcell boundary
# A route crosses a boundary when one of its guides covers the gcells on both sides of it.
proc boundary {lines value} {
    set best [lindex $lines 0]
    foreach line $lines {
        if {abs($line - $value) < abs($best - $value)} {
            set best $line
        }
    }
    return $best
}

# Collect the shapes that block tracks, by layer: obstructions and the grid's wires and vias
set ::blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend ::blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach part [$box getViaBoxes] {
                    set layer [$part getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                        dict lappend ::blocked [$layer getName] [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                    }
                }
            } else {
                dict lappend ::blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Tracks of a layer that cross a cut, less those under obstructions and supply shapes
# A vertical cut at x from y1 to y2 crosses the horizontal tracks, and a horizontal cut the vertical ones.
proc cut_tracks {layer_name cut from to} {
    set layer [$::tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set track_grid [$::block findTrackGrid $layer]
    set lines [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
    set half [expr {[$layer getWidth] / 2}]
    set near {}
    if {[dict exists $::blocked $layer_name]} {
        foreach box [dict get $::blocked $layer_name] {
            lassign $box x1 y1 x2 y2
            if {$horizontal && $x1 <= $cut && $x2 >= $cut && $y2 > $from - $half && $y1 < $to + $half} {
                lappend near [list $y1 $y2]
            } elseif {!$horizontal && $y1 <= $cut && $y2 >= $cut && $x2 > $from - $half && $x1 < $to + $half} {
                lappend near [list $x1 $x2]
            }
        }
    }
    set free 0
    set total 0
    foreach line $lines {
        if {$line < $from || $line > $to} continue
        incr total
        set open 1
        foreach span $near {
            lassign $span low high
            if {$low < $line + $half && $high > $line - $half} {
                set open 0
                break
            }
        }
        incr free $open
    }
    return [list $total $free]
}

# Tracks that a net takes on a layer: two for the clock rules at double width and spacing
proc net_tracks {net layer_name} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 1
    }
    set layer [$::tech findLayer $layer_name]
    foreach layer_rule [$rule getLayerRules] {
        if {[$layer_rule getLayer] eq $layer} {
            return [expr {int(ceil(double([$layer_rule getWidth] + [$layer_rule getSpacing]) / ([$layer getWidth] + [$layer getSpacing]) - 0.01))}]
        }
    }
    return 1
}

# Collect every routed net's guides by layer, as boxes
set routes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict lappend routes [[$guide getLayer] getName] [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Guides of a layer whose centres lie within a span across the cut, kept for the next cut
proc routes_near {layer direction from to} {
    set key "$layer $direction $from $to"
    if {![dict exists $::near_routes $key]} {
        set found {}
        if {[dict exists $::routes $layer]} {
            foreach route [dict get $::routes $layer] {
                lassign $route net x1 y1 x2 y2
                set centre [expr {$direction eq "vertical" ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
                if {$centre > $from && $centre < $to} {
                    lappend found $route
                }
            }
        }
        dict set ::near_routes $key $found
    }
    return [dict get $::near_routes $key]
}
set ::near_routes {}

# Count the nets and clock nets across a cut on its layers, and the tracks that they take
# The result is {signals clocks demand tracks capacity by_layer}.
proc count_cut {direction cut from to layers} {
    set nets {}
    set by_layer {}
    set demand 0
    set tracks 0
    set capacity 0.0
    foreach layer $layers {
        set crossing {}
        foreach route [routes_near $layer $direction $from $to] {
            lassign $route net x1 y1 x2 y2
            if {$direction eq "vertical"} {
                set across [expr {$x1 < $cut && $x2 > $cut}]
            } else {
                set across [expr {$y1 < $cut && $y2 > $cut}]
            }
            if {$across} {
                dict set crossing [$net getName] $net
            }
        }
        dict for {name net} $crossing {
            incr demand [net_tracks $net $layer]
            dict set nets $name $net
        }
        lassign [cut_tracks $layer $cut $from $to] total free
        set adjustment [expr {[dict exists $::adjustments $layer] ? [dict get $::adjustments $layer] : 0.0}]
        incr tracks $free
        set capacity [expr {$capacity + $free * (1.0 - $adjustment)}]
        lappend by_layer [format "%s %d nets on %d of %d tracks" $layer [dict size $crossing] $free $total]
    }
    set clocks 0
    dict for {name net} $nets {
        if {[$net getSigType] eq "CLOCK"} {
            incr clocks
        }
    }
    return [list [expr {[dict size $nets] - $clocks}] $clocks $demand $tracks $capacity [join $by_layer ", "]]
}

# Find the slot bank channels: two banks at one x whose pin edges face across a gap of at most 100 um
set banks {}
foreach inst [$block getInsts] {
    if {[regexp {^RM_IHPSG13_1P_\d+x64_c2_bm_bist$} [[$inst getMaster] getName]]} {
        lappend banks $inst
    }
}
set channels {}
foreach upper $banks {
    if {[$upper getOrient] ne "R0"} continue
    set upper_box [$upper getBBox]
    foreach lower $banks {
        set lower_box [$lower getBBox]
        set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
        if {[$lower getOrient] eq "MX" && [$lower_box xMin] == [$upper_box xMin] && $gap > 0 && $gap <= 100 * $dbu} {
            lappend channels [list [$upper getName] [$upper_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]]
        }
    }
}
if {[llength $channels] != 4} {
    fail "found [llength $channels] channels, expected 4"
}
set die [$block getDieArea]

# Tell whether obstructions close a channel end on both horizontal layers, within a gcell of it
# An end at the die edge needs no count. A closed end is counted at the gcell boundary nearest to
# it, which the global router's edges across the obstruction cross.
proc end_closed {x y1 y2} {
    set closed {}
    set reach [expr {[lindex $::grid_x 1] - [lindex $::grid_x 0]}]
    foreach obstruction [$::block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x + $reach && [$box xMax] >= $x - $reach && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
            dict set closed [[$box getTechLayer] getName] 1
        }
    }
    return [expr {[dict exists $closed Metal3] && [dict exists $closed Metal5]}]
}

# Count each mouth and each closed end inside the die on the horizontal layers
# A closed end passes with no net across it, and a mouth with no more tracks taken than it has.
set horizontal {Metal3 Metal5}
set vertical {Metal2 Metal4}
set table {}
foreach channel [lsort -integer -index 1 [lsort -integer -index 2 $channels]] {
    lassign $channel name x1 y1 x2 y2
    foreach end [list $x1 $x2] {
        if {$end <= [$die xMin] || $end >= [$die xMax]} continue
        if {[end_closed $end $y1 $y2]} {
            set kind closed
            set cut [boundary $grid_x $end]
        } else {
            set kind mouth
            set cut [boundary $grid_x [expr {$end == $x1 ? $end - 10 * $dbu : $end + 10 * $dbu}]]
        }
        lassign [count_cut vertical $cut $y1 $y2 $horizontal] signals clocks demand tracks capacity by_layer
        if {$kind eq "closed"} {
            set ok [expr {$signals + $clocks == 0}]
        } else {
            set ok [expr {$demand <= $capacity}]
        }
        set label [format "%s %s at x = %.2f um, y %.2f to %.2f um" $kind $name [um $cut] [um $y1] [um $y2]]
        if {$kind eq "closed"} {
            set line [format "%d signals and %d clock nets cross it" $signals $clocks]
        } else {
            set line [format "%d signals and %d clock nets take %d tracks of %d free, %.0f after adjustment (%s)" \
                $signals $clocks $demand $tracks $capacity $by_layer]
        }
        if {$ok} {
            puts "check_crossings: PASS $label: $line"
        } else {
            fail "$label: $line"
        }
        lappend table [list $kind $name [format %.2f [um $cut]] [format %.2f [um $y1]] [format %.2f [um $y2]] $signals $clocks $demand $tracks [format %.0f $capacity]]
    }
}

# Find the street: the gap between two channels' banks at one height that a channel opens into
# It is counted on its vertical layers, across every gcell boundary from the top of the channel
# that opens into it to the top of the banks beside it.
set streets 0
foreach west $channels {
    lassign $west west_name wx1 wy1 wx2 wy2
    foreach east $channels {
        lassign $east east_name ex1 ey1 ex2 ey2
        if {$ex1 <= $wx2 || $ey1 != $wy1 || $ex1 - $wx2 > 200 * $dbu} continue
        if {[end_closed $ex1 $ey1 $ey2]} continue
        incr streets
        set top 0
        foreach inst $banks {
            set box [$inst getBBox]
            if {[$box xMin] == $ex1 || [$box xMax] == $wx2} {
                set top [expr {max($top, [$box yMax])}]
            }
        }
        set worst {}
        foreach line $grid_y {
            if {$line <= $ey2 || $line >= $top} continue
            set counts [count_cut horizontal $line $wx2 $ex1 $vertical]
            if {![llength $worst] || [lindex $counts 2] > [lindex $worst 2]} {
                set worst [list {*}$counts $line]
            }
        }
        lassign $worst signals clocks demand tracks capacity by_layer line
        set label [format "street from x = %.2f to %.2f um, most crowded at y = %.2f um" [um $wx2] [um $ex1] [um $line]]
        set text [format "%d signals and %d clock nets take %d tracks of %d free, %.0f after adjustment (%s)" \
            $signals $clocks $demand $tracks $capacity $by_layer]
        if {$demand <= $capacity} {
            puts "check_crossings: PASS $label: $text"
        } else {
            fail "$label: $text"
        }
        lappend table [list street $west_name-$east_name [format %.2f [um $line]] [format %.2f [um $wx2]] [format %.2f [um $ex1]] $signals $clocks $demand $tracks [format %.0f $capacity]]
    }
}
puts "check_crossings: $streets streets"

# Write the table
if {[info exists ::env(OUT)]} {
    set handle [open $::env(OUT) w]
    puts $handle "# kind channel cut_um from_um to_um signals clocks tracks_taken tracks_free capacity"
    foreach row $table {
        puts $handle [join $row " "]
    }
    close $handle
    puts "check_crossings: wrote $::env(OUT)"
}

if {$failures} {
    puts "check_crossings: FAILED ($failures)"
    exit 1
}
puts "check_crossings: PASSED"
