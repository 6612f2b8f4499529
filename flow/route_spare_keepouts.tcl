# Spare pin keep-outs of wgc

# Metal2 tracks, wire width and spacing
set block [ord::get_db_block]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set grid [$block findTrackGrid $metal2]
if {$grid eq "NULL"} {
    error "route_spare_keepouts: no Metal2 tracks"
}
set tracks [lsort -integer -unique [$grid getGridX]]
set half [expr {[$metal2 getWidth] / 2}]
set clearance [expr {[$metal2 getSpacing] + $half}]
set shortest [expr {3 * $half}]
set bin 20000

# Return an instance pin's shapes in the block
proc pin_boxes {inst iterm} {
    set transform [$inst getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# Merge spans along a track into disjoint ones
proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span y1 y2
        if {[llength $merged] && $y1 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $y2)}]
        } else {
            lappend merged [list $y1 $y2]
        }
    }
    return $merged
}

# Subtract blocked spans from open ones
proc subtract_spans {spans blocked} {
    foreach cut [merge_spans $blocked] {
        lassign $cut c1 c2
        set left {}
        foreach span $spans {
            lassign $span y1 y2
            if {$c2 <= $y1 || $c1 >= $y2} {
                lappend left $span
                continue
            }
            if {$y1 < $c1} {
                lappend left [list $y1 $c1]
            }
            if {$c2 < $y2} {
                lappend left [list $c2 $y2]
            }
        }
        set spans $left
    }
    return $spans
}

# Compare two scores, first element first
proc score_above {score other} {
    foreach a $score b $other {
        if {$a != $b} {
            return [expr {$a > $b}]
        }
    }
    return 0
}

# Collect the spare pins that no net routes to
# These are the gate outputs and the tiehi's own net. A pin on a routed net keeps the access that its
# own net's via gives it, and the spare check of the routed layout does not count that net's wires.
set free_pins {}
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spares
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend free_pins [list $inst $iterm]
        }
    }
}
if {$spares == 0} {
    error "route_spare_keepouts: no spare cells in the block"
}

# Bin the routed pins of the rows round the spares
set near {}
foreach entry $free_pins {
    set box [[lindex $entry 0] getBBox]
    for {set bx [expr {([$box xMin] - $bin) / $bin}]} {$bx <= ([$box xMax] + $bin) / $bin} {incr bx} {
        dict set near $bx [$box yMin] 1
    }
}
set routed_pins {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set bx [expr {[$box xMin] / $bin}]
    if {![dict exists $near $bx [$box yMin]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        foreach pin_box [pin_boxes $inst $iterm] {
            dict lappend routed_pins "$bx [$box yMin]" $pin_box
        }
    }
}

# Keep one Metal2 track open over each free pin
# A keep-out over a whole pin box also covered the one track of a routed input of the same cell (nor2
# B under its Y), and the router left 193 shorts there, so each keep-out stays a wire's width and
# spacing clear of routed pins. The longest stretch over the pin's own metal wins. The xor2 output meets
# its one track only in a bar, so there the track is kept over the rest of the pin's box. Metal2 alone
# is enough, because a Via1 of another net needs Metal2 over the track as well.
set ::spare_keepouts {}
set ::spare_obstructions_before [llength [$block getObstructions]]
set unkept {}
set crossing 0
foreach entry $free_pins {
    lassign $entry inst iterm
    set box [$iterm getBBox]
    set own [pin_boxes $inst $iterm]
    set cell [$inst getBBox]
    set others {}
    for {set bx [expr {[$cell xMin] / $bin - 1}]} {$bx <= [$cell xMin] / $bin + 1} {incr bx} {
        if {[dict exists $routed_pins "$bx [$cell yMin]"]} {
            lappend others {*}[dict get $routed_pins "$bx [$cell yMin]"]
        }
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set best {}
    foreach x $tracks {
        if {$x - $half < [$box xMin] || $x + $half > [$box xMax]} continue
        set spans {}
        foreach pin_box $own {
            lassign $pin_box x1 y1 x2 y2
            if {$x1 <= $x && $x <= $x2} {
                lappend spans [list $y1 $y2]
            }
        }
        set blocked {}
        foreach pin_box $others {
            lassign $pin_box x1 y1 x2 y2
            if {$x1 < $x + $clearance && $x2 > $x - $clearance} {
                lappend blocked [list [expr {$y1 - $clearance}] [expr {$y2 + $clearance}]]
            }
        }
        foreach along {1 0} candidates [list [merge_spans $spans] [list [list [$box yMin] [$box yMax]]]] {
            foreach span [subtract_spans $candidates $blocked] {
                lassign $span y1 y2
                if {$y2 - $y1 < $shortest} continue
                set score [list $along [expr {$y2 - $y1}] [expr {-abs($x - $centre)}]]
                if {$best eq {} || [score_above $score [lrange $best 3 end]]} {
                    set best [list $x $y1 $y2 {*}$score]
                }
            }
        }
    }
    if {$best eq {}} {
        lappend unkept "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
    }
    lassign $best x y1 y2 along
    if {!$along} {
        incr crossing
    }
    lappend ::spare_keepouts [odb::dbObstruction_create $block $metal2 [expr {$x - $half}] $y1 [expr {$x + $half}] $y2]
}
puts "route_spare_keepouts: [llength $::spare_keepouts] Metal2 keep-outs over [llength $free_pins] free pins of $spares spares,\
    $crossing of them over the pin's box height"
if {[llength $unkept]} {
    puts "route_spare_keepouts: [llength $unkept] free pins have no track to keep: [lsort $unkept]"
}
