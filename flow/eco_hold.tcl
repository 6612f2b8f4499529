# Routing of chosen nets around held wires

# Turn each net's wire into special wires of the same shapes, and set the wire aside
# The router moves ordinary wires that are in its way, whatever their wire type or dont_touch,
# but routes around special wires. The wire is detached, not rebuilt, so that it comes back
# in its own encoding.
proc hold_wires {block nets} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set held {}
    set boxes 0
    foreach net $nets {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr boxes
        }
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }
    puts "route_held: held [expr {[llength $held] / 2}] nets as $boxes special shapes"
    return $held
}

# Drop the special shapes and attach each net's own wire again
proc release_wires {held} {
    set rewired {}
    foreach {net wire} $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        set written [$net getWire]
        if {$written ne "NULL"} {
            lappend rewired [$net getName]
            odb::dbWire_destroy $written
        }
        $wire attach $net
    }
    if {[llength $rewired] > 0} {
        error "route_held: the router wrote wires on [llength $rewired] held nets, such as [lindex $rewired 0]"
    }
    puts "route_held: released [expr {[llength $held] / 2}] nets"
}

# List the clock nets: those of USE CLOCK and those on a clock pin
# Clock pins are known from Liberty, so without it only USE CLOCK counts.
proc clock_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isClocked]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Count the markers of a router report
proc route_markers {report} {
    set markers 0
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $file
    return $markers
}

# Route in detail with the given nets held, then give them back their wires
# held is "others" (every net that is not routed), "clock" or a list of net names. The routed
# nets are those without wire; top, if given, is the highest layer for them.
proc route_held {held report {top {}} args} {
    set block [ord::get_db_block]
    set unrouted {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set unrouted [$net getName] 1
        }
    }
    if {$held eq "others"} {
        set candidates [$block getNets]
    } elseif {$held eq "clock"} {
        set candidates [clock_nets $block]
    } else {
        set candidates {}
        foreach name $held {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "route_held: no net $name to hold"
            }
            lappend candidates $net
        }
    }
    set nets {}
    foreach net $candidates {
        if {![dict exists $unrouted [$net getName]]} {
            lappend nets $net
        }
    }
    puts "route_held: [dict size $unrouted] nets to route"

    set kept [hold_wires $block $nets]
    set layers {}
    if {$top ne ""} {
        set layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $top]
    }
    set status [catch {detailed_route -output_drc $report {*}$layers {*}$args} message]
    release_wires $kept
    if {$top ne ""} {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
    if {$status} {
        error "route_held: detailed routing stopped: $message"
    }

    set markers [route_markers $report]
    puts "route_held: $markers routing markers"
    return $markers
}

# Boxes that new cells must keep clear of, so that held clock wires leave their pins reachable
# A clock wire on Metal2, or a via to it, over a new cell's pin would shut the pin in once the wire
# is held. Each box is widened by a site on either side and spans the rows that the shape touches.
proc clock_wire_keepouts {block} {
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set y0 [lindex [$row getOrigin] 1]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set boxes {}
    foreach net [clock_nets $block] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {[[$via getBottomLayer] getName] ni {Metal1 Metal2}} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
                continue
            }
            set box [$shape getBox]
            set low [expr {$y0 + (([$box yMin] - $y0) / $row_height) * $row_height}]
            set high [expr {$y0 + int(ceil(double([$box yMax] - $y0) / $row_height)) * $row_height}]
            lappend boxes [list [expr {[$box xMin] - $site_width}] $low [expr {[$box xMax] + $site_width}] $high]
        }
    }
    return $boxes
}
