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

# Wiring of chosen nets above a layer, kept while their lower wiring is routed again
# A net that a metal-only change reconnects is routed again on the layers up to top, but its
# segments above top, and the vias that reach up to them, lie on held masks. upper_wiring reads
# them from the nets' wires. anchor_upper_wiring gives each net a pin on the lower enclosure of one
# of its kept vias, for the router to reach, and keeps the router clear of the other vias' lower
# enclosures. restore_upper_wiring takes the pins away and writes the kept paths back, in their own
# points, where the new route meets them.
proc upper_wiring {block net_names top} {
    set top_level [[[$block getTech] findLayer $top] getRoutingLevel]
    set decoder [odb::dbWireDecoder]
    set kept {}
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set items {}
        $decoder begin [$net getWire]
        set layer NULL
        set last {}
        while {1} {
            set op [$decoder next]
            if {$op == $::odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
                || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
                set layer [$decoder getLayer]
                set last {}
            } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
                if {$op == $::odb::dbWireDecoder_POINT} {
                    set here [concat [$decoder getPoint] {{}}]
                } else {
                    set here [$decoder getPoint_ext]
                }
                if {$last ne {} && [$layer getRoutingLevel] > $top_level
                    && [lrange $last 0 1] ne [lrange $here 0 1]} {
                    lappend items [list segment $layer $last $here]
                }
                set last $here
            } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
                if {$op == $::odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                    set kind tech_via
                } else {
                    set via [$decoder getVia]
                    set kind via
                }
                set bottom [$via getBottomLayer]
                set upper [$via getTopLayer]
                if {[$upper getRoutingLevel] > $top_level} {
                    lappend items [list $kind $via [lrange $last 0 1]]
                }
                set layer [expr {[$layer getName] eq [$bottom getName] ? $upper : $bottom}]
                set last [list {*}[lrange $last 0 1] {}]
            } elseif {$op == $::odb::dbWireDecoder_RECT} {
                if {[$layer getRoutingLevel] > $top_level} {
                    lappend items [list rect $layer [lrange $last 0 1] [$decoder getRect]]
                }
            } elseif {$op == $::odb::dbWireDecoder_RULE} {
                if {[$layer getRoutingLevel] > $top_level} {
                    error "upper_wiring: net $name has a non-default rule above $top"
                }
            }
        }
        if {[llength $items] > 0} {
            dict set kept $name $items
        }
    }
    return $kept
}

# The lower enclosures, on the routed layers, of a net's kept vias that reach down to them
proc lower_enclosures {block items top} {
    set top_level [[[$block getTech] findLayer $top] getRoutingLevel]
    set enclosures {}
    foreach item $items {
        lassign $item kind via point
        if {$kind ni {tech_via via} || [[$via getBottomLayer] getRoutingLevel] > $top_level} {
            continue
        }
        lassign $point x y
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq [[$via getBottomLayer] getName]} {
                lappend enclosures [list $layer $point [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $enclosures
}

proc anchor_upper_wiring {block kept top} {
    set anchors {}
    set obstructions {}
    set count 0
    dict for {name items} $kept {
        set enclosures [lower_enclosures $block $items $top]
        if {[llength $enclosures] == 0} {
            error "anchor_upper_wiring: net $name keeps wiring above $top with no via down to the routed layers"
        }
        set net [$block findNet $name]
        # Every kept via that reaches down gets a pin, so that no lower enclosure is left standing
        # alone, below its layer's minimum area.
        set pins {}
        foreach enclosure $enclosures {
            lassign $enclosure layer point x1 y1 x2 y2
            set bterm [odb::dbBTerm_create $net "metal_anchor_[incr count]"]
            $bterm setIoType INOUT
            $bterm setSigType SIGNAL
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
            $bpin setPlacementStatus FIRM
            lappend pins [list $bterm $layer $point]
        }
        dict set anchors $name $pins
    }
    return [list $anchors $obstructions]
}

proc restore_upper_wiring {block kept anchored} {
    lassign $anchored anchors obstructions
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    set paths 0
    dict for {name items} $kept {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "restore_upper_wiring: net $name was not routed"
        }
        # The new route must end on each anchor's point, on its layer, and name no pin in its wire
        set reached {}
        $decoder begin $wire
        set layer NULL
        set last {}
        while {1} {
            set op [$decoder next]
            if {$op == $::odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
                || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
                set layer [$decoder getLayer]
            } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
                set last [lrange [$decoder getPoint] 0 1]
            } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
                set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set bottom [$via getBottomLayer]
                set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
            } elseif {$op == $::odb::dbWireDecoder_BTERM} {
                error "restore_upper_wiring: the route of $name names an anchor pin"
            }
            if {$last ne {}} {
                dict set reached "$last [$layer getName]" 1
            }
        }
        foreach pin [dict get $anchors $name] {
            lassign $pin bterm anchor_layer anchor
            if {![dict exists $reached "$anchor [$anchor_layer getName]"]} {
                error "restore_upper_wiring: the route of $name does not reach [join $anchor { }] on [$anchor_layer getName]"
            }
            odb::dbBTerm_destroy $bterm
        }
        $encoder append $wire
        foreach item $items {
            lassign $item kind a b c
            if {$kind eq "segment"} {
                $encoder newPath $a ROUTED
                foreach point [list $b $c] {
                    lassign $point x y ext
                    if {$ext eq {}} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $ext
                    }
                }
            } elseif {$kind eq "rect"} {
                $encoder newPath $a ROUTED
                $encoder addPoint {*}$b
                $encoder addRect {*}$c
            } else {
                $encoder newPath [$a getBottomLayer] ROUTED
                $encoder addPoint {*}$b
                if {$kind eq "tech_via"} {
                    $encoder addTechVia $a
                } else {
                    $encoder addVia $a
                }
            }
            incr paths
        }
        $encoder end
    }
    return $paths
}
