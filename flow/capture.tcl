# Capture flip-flops of wgc, placed at the memory output pins

# Every memory output is captured by a flip-flop with no logic in front of it. Each such flip-flop
# is moved beside its own output pin, into the nearest rows on the pin edge's side, and fixed
# (FIRM, which the legalizer and later placement keep), so that the memory drives a short wire
# and the run to the channel mouth starts from a flip-flop. Outputs that nothing reads have no
# net and are skipped.
#
# It runs after global placement, before the scan chains are stitched by location and before
# legalization, which moves the cells that stood on the new spots. Fixed at their pins before
# global placement, the flip-flops pulled the query and lane logic apart: the placed wire grew by
# 5% and global routing overflowed by 8 to 13 tracks at the lower NW mouth and the occupancy
# memory's corner, where the layout placed this way has none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows that may take a capture flip-flop, as {y_min y_max x_min x_max site_width orient}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

# Hard blockages and fixed cells are kept clear of; movable cells are left to the legalizer
set obstacles {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
            return 1
        }
    }
    return 0
}

# Place one flip-flop at the legal spot nearest its pin: least distance in x plus y from the pin
# to the cell's centre, searching the rows on the pin side within the reach given in microns
proc place_capture {inst pin_x pin_y side reach} {
    upvar 1 rows rows obstacles obstacles dbu dbu
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set reach [expr {round($reach * $dbu)}]
    set best {}
    foreach row $rows {
        lassign $row y1 y2 x1 x2 site orient
        if {$y2 - $y1 != $height} continue
        if {$side eq "below" && ($y2 > $pin_y || $pin_y - $y2 > $reach)} continue
        if {$side eq "above" && ($y1 < $pin_y || $y1 - $pin_y > $reach)} continue
        set dy [expr {abs(($y1 + $y2) / 2 - $pin_y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        # Site-aligned left edges nearest the centred position, outwards in both directions
        set ideal [expr {$pin_x - $width / 2}]
        set k0 [expr {round(double($ideal - $x1) / $site)}]
        set limit [expr {$reach / $site}]
        for {set step 0} {$step <= $limit} {incr step} {
            if {[llength $best] && $dy + ($step - 1) * $site >= [lindex $best 0]} break
            foreach k [list [expr {$k0 - $step}] [expr {$k0 + $step}]] {
                set x [expr {$x1 + $k * $site}]
                if {$x < $x1 || $x + $width > $x2} continue
                set cost [expr {$dy + abs($x + $width / 2 - $pin_x)}]
                if {[llength $best] && $cost >= [lindex $best 0]} continue
                if {[overlaps $x $y1 [expr {$x + $width}] $y2 $obstacles]} continue
                set best [list $cost $x $y1 $orient [expr {$x + $width}] $y2]
            }
        }
    }
    if {![llength $best]} {
        return {}
    }
    lassign $best cost x y orient x2 y2
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend obstacles [list $x $y $x2 $y2]
    return $cost
}

# Each memory output and the flip-flop whose D pin its net reaches, with nothing between
set placed 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    # The pins lie on the bottom edge of the master: down for R0, up when mirrored about x
    switch -- [$macro getOrient] {
        R0 { set side below; set pin_y [$box yMin] }
        MX { set side above; set pin_y [$box yMax] }
        default { error "capture: [$macro getName] has orientation [$macro getOrient]" }
    }
    set count 0
    set worst 0
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        # Before the chains are stitched, a flip-flop's scan data pin shares its D net
        set flops {}
        set others {}
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set pin [[$load getMTerm] getName]
            if {$pin eq "D" && ![[$load getInst] isFixed]} {
                lappend flops [$load getInst]
            } elseif {$pin ne "SCD"} {
                lappend others [[$load getInst] getName]/$pin
            }
        }
        if {![llength $flops] && ![llength $others]} continue
        if {![llength $flops] || [llength $others]} {
            error "capture: [$macro getName]/[[$iterm getMTerm] getName] reaches [llength $flops] movable D pins and also $others"
        }
        lassign [$iterm getAvgXY] ok pin_x
        if {!$ok} {
            error "capture: no location for [$macro getName]/[[$iterm getMTerm] getName]"
        }
        foreach flop $flops {
            set cost [place_capture $flop $pin_x $pin_y $side 60]
            if {$cost eq ""} {
                error "capture: no free spot within 60 um of [$macro getName]/[[$iterm getMTerm] getName]"
            }
            set worst [expr {max($worst, $cost)}]
            incr count
        }
    }
    incr placed $count
    puts [format "capture: %s: %d flip-flops fixed %s its pins, at most %.2f um from pin to cell centre (x plus y)" \
        [$macro getName] $count $side [expr {double($worst) / $dbu}]]
}
if {$placed == 0} {
    error "capture: found no capture flip-flops at the memory outputs"
}
puts "capture: fixed $placed capture flip-flops at their memory pins"
