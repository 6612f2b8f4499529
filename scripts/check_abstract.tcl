# Abstract against the routed layout

set failures 0

proc fail {message} {
    puts "check_abstract: FAIL $message"
    incr ::failures
}

# Check the inputs
foreach name {LEF DEF PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        puts "check_abstract: FAIL $name is not set (LEF names the abstract, DEF the routed layout)"
        exit 1
    }
}
foreach name {LEF DEF} {
    if {![file exists $::env($name)]} {
        puts "check_abstract: FAIL no file $::env($name)"
        exit 1
    }
}

# Read the abstract as a chip would, beside the layout that it stands for
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
source [file join [file dirname [info script]] memories.tcl]
foreach memory $memory_names {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_lef $::env(LEF)
read_def $::env(DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster [$block getName]]
if {$master eq "NULL"} {
    puts "check_abstract: FAIL $::env(LEF) has no macro [$block getName]"
    exit 1
}
puts "check_abstract: read $::env(LEF) and $::env(DEF)"

# Rectangles are lists {x1 y1 x2 y2} in database units
proc subtract {rects cut} {
    lassign $cut x1 y1 x2 y2
    set kept {}
    foreach rect $rects {
        lassign $rect a1 b1 a2 b2
        if {$x1 >= $a2 || $x2 <= $a1 || $y1 >= $b2 || $y2 <= $b1} {
            lappend kept $rect
            continue
        }
        if {$b1 < $y1} { lappend kept [list $a1 $b1 $a2 $y1] }
        if {$y2 < $b2} { lappend kept [list $a1 $y2 $a2 $b2] }
        if {$a1 < $x1} { lappend kept [list $a1 [expr {max($b1, $y1)}] $x1 [expr {min($b2, $y2)}]] }
        if {$x2 < $a2} { lappend kept [list $x2 [expr {max($b1, $y1)}] $a2 [expr {min($b2, $y2)}]] }
    }
    return $kept
}

proc subtract_all {rects cuts} {
    foreach cut $cuts {
        set rects [subtract $rects $cut]
    }
    return $rects
}

proc area {rects} {
    set disjoint {}
    foreach rect $rects {
        lappend disjoint {*}[subtract_all [list $rect] $disjoint]
    }
    set total 0.0
    foreach rect $disjoint {
        lassign $rect x1 y1 x2 y2
        set total [expr {$total + double($x2 - $x1) * ($y2 - $y1)}]
    }
    return $total
}

proc overlaps {rect rects} {
    lassign $rect x1 y1 x2 y2
    foreach other $rects {
        lassign $other a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
            return 1
        }
    }
    return 0
}

proc grow {rect by} {
    lassign $rect x1 y1 x2 y2
    list [expr {$x1 - $by}] [expr {$y1 - $by}] [expr {$x2 + $by}] [expr {$y2 + $by}]
}

proc microns {rect} {
    join [lmap value $rect {format %.3f [expr {double($value) / $::dbu}]}] " "
}

# Split the die's L into two rectangles and find the notch
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set corners [[$block getDieAreaPolygon] getPoints]
if {[llength $corners] != 6} {
    puts "check_abstract: FAIL the die is not an L ([llength $corners] corners)"
    exit 1
}
set notch_x $width
set notch_y $height
foreach corner $corners {
    lassign $corner x y
    if {$x > 0 && $x < $width} { set notch_x [expr {min($notch_x, $x)}] }
    if {$y > 0 && $y < $height} { set notch_y [expr {min($notch_y, $y)}] }
}
set outline [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]
set notch [list $notch_x $notch_y $width $height]
set outline_area [area $outline]
puts [format "check_abstract: L of %.2f x %.2f um, notch corner (%.2f, %.2f)" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]

# Compare the macro's class and size with the die
if {[$master getType] ne "BLOCK"} {
    fail "macro class is [$master getType], not BLOCK"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "macro size [$master getWidth] x [$master getHeight] differs from the die $width x $height"
}

# Compare every pin's direction, use, layers and shapes
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set pin_shapes {}
set compared 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "pin $name of the layout is missing from the abstract"
        continue
    }
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
        fail "pin $name is [$mterm getSigType] [$mterm getIoType] in the abstract and [$bterm getSigType] [$bterm getIoType] in the layout"
    }
    set layout_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layout_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set abstract_shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend abstract_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $layout_shapes] ne [lsort $abstract_shapes]} {
        fail "pin $name has [llength $abstract_shapes] shapes in the abstract that differ from its [llength $layout_shapes] in the layout\
            (abstract [lrange [lsort $abstract_shapes] 0 1], layout [lrange [lsort $layout_shapes] 0 1])"
    }
    foreach shape $layout_shapes {
        dict lappend pin_shapes [lindex $shape 0] [list [lrange $shape 1 end] $name [$bterm getSigType]]
    }
    incr compared
}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        fail "pin [$mterm getName] of the abstract is not in the layout"
    }
}
puts "check_abstract: compared $compared pins with their shapes"

# Gather the obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Hold the outline to the L
if {![dict exists $obstructions OVERLAP]} {
    fail "the abstract gives no outline on the overlap layer"
} else {
    set outside [subtract_all [dict get $obstructions OVERLAP] $outline]
    if {[llength $outside] > 0 || abs([area [dict get $obstructions OVERLAP]] - $outline_area) > 0.5} {
        fail "the overlap layer does not give exactly the L"
    }
}

# Keep the notch and the area beyond the die free
dict for {layer boxes} $obstructions {
    foreach box $boxes {
        if {[llength [subtract_all [list $box] $outline]] > 0} {
            fail "obstruction on $layer at [microns $box] um lies outside the L"
        }
    }
}
dict for {layer shapes} $pin_shapes {
    foreach shape $shapes {
        lassign $shape box name
        if {[overlaps $box [list $notch]]} {
            fail "pin $name has a shape on $layer inside the notch"
        }
    }
}

# Find the layers that the layout uses
set used {}
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set used [[$box getTechLayer] getName] 1
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                dict set used [[$shape getTechLayer] getName] 1
            }
        }
    }
}
puts "check_abstract: the layout uses [join [lsort [dict keys $used]] {, }]"

# Obstruct each used routing layer over the L, and leave unused ones free
# An opening may lie only within the reach of a pin shape on its layer.
set reach [expr {round(2.0 * $dbu)}]
foreach layer $routing_layers {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set shapes [expr {[dict exists $pin_shapes $layer] ? [dict get $pin_shapes $layer] : {}}]
    if {![dict exists $used $layer]} {
        if {[llength $boxes] > 0} {
            fail "$layer is not used by the layout but carries [llength $boxes] obstructions"
        }
        if {[llength $shapes] > 0} {
            fail "$layer is not used by the layout but carries [llength $shapes] pin shapes"
        }
        puts "check_abstract: $layer free"
        continue
    }
    if {[llength $boxes] == 0} {
        fail "$layer is used by the layout but not obstructed"
        continue
    }
    set open [subtract_all $outline $boxes]
    set beyond [subtract_all $open [lmap shape $shapes {grow [lindex $shape 0] $reach}]]
    if {[llength $beyond] > 0} {
        set worst [lindex [lsort -real -decreasing -index 0 [lmap rect $beyond {list [area [list $rect]] $rect}]] 0 1]
        fail "$layer is open away from every pin, [format %.3f [expr {[area $beyond] / $dbu / $dbu}]] um2 in all, largest at [microns $worst] um"
    }
    puts [format "check_abstract: %s obstructed over the L, with %.3f um2 open at pins" $layer [expr {[area $open] / $dbu / $dbu}]]
}

# See that every pin can be reached from outside the L
# A pin on the edge of the L is reached across that edge. A pin short of the edge needs a window on its layer,
# a spacing wider than the pin, from the pin to the edge. Supply pins keep a spacing from every obstruction
# on their layer, so the chip's vias can land anywhere along them.
set windows 0
dict for {layer shapes} $pin_shapes {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set spacing [[$tech findLayer $layer] getSpacing]
    foreach shape $shapes {
        lassign $shape box name type
        lassign $box x1 y1 x2 y2
        if {$type ne "SIGNAL"} {
            if {[overlaps [grow $box [expr {$spacing - 1}]] $boxes]} {
                fail "supply pin $name on $layer at [microns $box] um has an obstruction within [format %.2f [expr {double($spacing) / $dbu}]] um"
            }
            continue
        }
        if {$x1 <= 0 || $y1 <= 0 || $x2 >= $width || $y2 >= $height} {
            continue
        }
        if {$x2 < $notch_x && $y1 > $notch_y && $notch_x - $x2 < $reach} {
            set window [list $x1 [expr {$y1 - $spacing + 1}] $notch_x [expr {$y2 + $spacing - 1}]]
        } elseif {$y2 < $notch_y && $x1 > $notch_x && $notch_y - $y2 < $reach} {
            set window [list [expr {$x1 - $spacing + 1}] $y1 [expr {$x2 + $spacing - 1}] $notch_y]
        } else {
            fail "pin $name on $layer at [microns $box] um is neither on the edge of the L nor just short of the notch edge"
            continue
        }
        if {[overlaps $window $boxes]} {
            fail "pin $name on $layer at [microns $box] um has no open window to the notch edge"
        } else {
            incr windows
        }
    }
}
puts "check_abstract: $windows pins short of the notch edge have open windows to it"

# Report the result
if {$failures > 0} {
    puts "check_abstract: FAIL, $failures problems"
    exit 1
}
puts "check_abstract: PASS"
