# Floorplan of wgc

# Return the memory masters of the block, as {bank occupancy}
# The slot banks are the 64-bit wide memories and the occupancy memory the 16-bit wide one, at
# whatever depth the line width gives them.
proc wgc_memory_masters {} {
    set found {bank {} occupancy {}}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^RM_IHPSG13_1P_\d+x64_c2_bm_bist$} $name]} {
            dict lappend found bank $name
        } elseif {[regexp {^RM_IHPSG13_1P_\d+x16_c2_bm_bist$} $name]} {
            dict lappend found occupancy $name
        }
    }
    set masters {}
    foreach key {bank occupancy} {
        set names [lsort -unique [dict get $found $key]]
        if {[llength $names] != 1} {
            error "wgc_memory_masters: expected one $key memory master, found [llength $names] ($names)"
        }
        lappend masters [lindex $names 0]
    }
    return $masters
}

# Return the plan in microns: the L read from the die polygon, and the stacks, channels and halos
proc wgc_plan {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]

    # Find the notch corner, the one vertex of the L off the bounding box
    # Depending on the build, the points come as a vector object or as a list of pairs
    set points [[$block getDieAreaPolygon] getPoints]
    if {![catch {$points size} count]} {
        set vector $points
        set points {}
        for {set i 0} {$i < $count} {incr i} {
            set point [$vector get $i]
            lappend points [list [$point getX] [$point getY]]
        }
    }
    foreach point $points {
        set x [ord::dbu_to_microns [lindex $point 0]]
        set y [ord::dbu_to_microns [lindex $point 1]]
        if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
            set notch_x $x
            set notch_y $y
        }
    }
    if {![info exists notch_x]} {
        error "wgc_plan: the die is not an L with a notch"
    }

    # Size the macros from their masters
    set site [[lindex [$block getRows] 0] getSite]
    set row [ord::dbu_to_microns [$site getHeight]]
    lassign [wgc_memory_masters] bank_master occupancy_master
    foreach {key name} [list bank $bank_master occupancy $occupancy_master] {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "wgc_plan: no master $name"
        }
        set ${key}_width [ord::dbu_to_microns [$master getWidth]]
        set ${key}_height [ord::dbu_to_microns [$master getHeight]]
    }

    # Stack two pin-facing pairs, back to back
    # A channel holds a free row along each pin edge, four capture rows beside it, and a
    # band of 12 rows without cells in the middle, which carries the pair's signals to the mouth.
    # The back edges carry no pins, so the pairs stand two rows apart.
    set halo 20.0
    set keepout $row
    set capture [expr {4 * $row}]
    set band [expr {12 * $row}]
    set channel [expr {2 * $keepout + 2 * $capture + $band}]
    set pair_height [expr {2 * $bank_height + $channel}]
    set pair_gap [expr {2 * $row}]
    set stack_height [expr {2 * $pair_height + $pair_gap}]

    # Arrange the SE banks: a stack like the NW one where it fits below the notch, otherwise
    # two pairs side by side on the south edge, with a street one channel wide between them
    # The street takes the east pair's signals from its mouth up to the logic below the notch.
    set street $channel
    if {$stack_height <= $notch_y} {
        set se_arrangement stack
        set se_x [expr {$width - $bank_width}]
        set se_height $stack_height
    } else {
        set se_arrangement pairs
        set se_x [expr {$width - 2 * $bank_width - $street}]
        set se_height $pair_height
    }

    return [dict create width $width height $height notch_x $notch_x notch_y $notch_y row $row \
        bank_master $bank_master occupancy_master $occupancy_master \
        bank_width $bank_width bank_height $bank_height \
        occupancy_width $occupancy_width occupancy_height $occupancy_height \
        halo $halo channel $channel keepout $keepout capture $capture band $band \
        pair_height $pair_height pair_gap $pair_gap \
        stack_height $stack_height \
        se_arrangement $se_arrangement se_x $se_x se_height $se_height street $street]
}
