# Macro placement of wgc

source [file join [file dirname [info script]] outline.tcl]
set plan [wgc_plan]
dict with plan {}
set block [ord::get_db_block]

# Find the memories by master, banks in index order
set banks {}
set occupancy {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $bank_master} {
        if {![regexp {slot_bank\D*(\d+)} $name -> index]} {
            error "macros: cannot tell the bank index of $name"
        }
        lappend banks [list $index $inst]
    } elseif {$master_name eq $occupancy_master} {
        lappend occupancy $inst
    }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 8 || [llength $occupancy] != 1} {
    error "macros: expected 8 slot banks and 1 occupancy memory, found [llength $banks] and [llength $occupancy]"
}

# Check that the NW stack and the SE banks fit the outline
set west_leg_width $notch_x
set south_leg_height $notch_y
set east_leg_width [expr {$width - $notch_x}]
puts [format "macros: stack %.2f x %.2f um (channels %.2f um with a %.2f um band, pair gap %.2f um)" \
    $bank_width $stack_height $channel $band $pair_gap]
puts [format "macros: SE leg %.2f x %.2f um, west leg %.2f x %.2f um" \
    $east_leg_width $south_leg_height $west_leg_width $height]
set misfits {}
if {$se_arrangement eq "stack"} {
    if {$bank_width > $east_leg_width} {
        lappend misfits [format "a bank is %.2f um wide and the SE leg %.2f um" $bank_width $east_leg_width]
    }
} else {
    puts [format "macros: the SE stack is %.2f um tall and the SE leg %.2f um, so the SE pairs stand side by side, %.2f um wide with a %.2f um street" \
        $stack_height $south_leg_height [expr {$width - $se_x}] $street]
    if {$pair_height > $south_leg_height} {
        lappend misfits [format "a pair is %.2f um tall and the SE leg %.2f um" $pair_height $south_leg_height]
    }
    if {$se_x - $halo < $bank_width + $halo} {
        lappend misfits [format "the SE pairs reach %.2f um from the west edge, into the column of the NW stack and its mouths" $se_x]
    }
}
if {$stack_height > $height} {
    lappend misfits [format "the NW stack is %.2f um tall and the west leg %.2f um" $stack_height $height]
}
if {$bank_width + 2 * $halo + $occupancy_width > $west_leg_width} {
    lappend misfits [format "the NW stack, its mouths and the occupancy memory need %.2f um and the west leg has %.2f um" \
        [expr {$bank_width + 2 * $halo + $occupancy_width}] $west_leg_width]
}
if {[llength $misfits]} {
    foreach misfit $misfits { puts "macros: ERROR: $misfit" }
    error "macros: the slot bank stacks do not fit the outline"
}

# Place one bank with its pin edge down (R0) or up (MX)
proc place_bank {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orient]
}

# Place the NW stack from the top edge down: banks 0 and 1, then 2 and 3
set x 0.0
set top $height
foreach {upper lower} [lrange $banks 0 3] {
    place_bank $upper $x [expr {$top - $bank_height}] R0
    place_bank $lower $x [expr {$top - $pair_height}] MX
    lappend channels [list west [expr {$top - $bank_height - $channel}] [expr {$top - $bank_height}] $x]
    set top [expr {$top - $pair_height - $pair_gap}]
}
set nw_bottom [expr {$top + $pair_gap}]

# Place the SE banks from the bottom edge up: banks 4 and 5, then 6 and 7
# As a stack the second pair stands on the first, and as pairs side by side it stands east of
# the street, flush with the east edge.
set x $se_x
set bottom 0.0
foreach {lower upper} [lrange $banks 4 7] {
    place_bank $lower $x $bottom MX
    place_bank $upper $x [expr {$bottom + $bank_height + $channel}] R0
    lappend channels [list east [expr {$bottom + $bank_height}] [expr {$bottom + $bank_height + $channel}] $x]
    if {$se_arrangement eq "stack"} {
        set bottom [expr {$bottom + $pair_height + $pair_gap}]
    } else {
        set x [expr {$x + $bank_width + $street}]
    }
}
set se_top [expr {$se_arrangement eq "stack" ? $bottom - $pair_gap : $pair_height}]

# Place the occupancy memory at the inner corner, against the notch, pins down
set occupancy [lindex $occupancy 0]
set x [expr {$notch_x - $occupancy_width}]
place_macro -macro_name [$occupancy getName] -location [list $x $notch_y] -orientation R0 -exact
$occupancy setPlacementStatus FIRM
puts [format "macros: %s at (%.2f, %.2f) R0" [$occupancy getName] $x $notch_y]

# Keep logic out of a rectangle, clipped to the die
proc keep_out {x1 y1 x2 y2 {soft 0}} {
    upvar 1 width width height height
    set box [list [expr {max($x1, 0.0)}] [expr {max($y1, 0.0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    if {[lindex $box 0] >= [lindex $box 2] || [lindex $box 1] >= [lindex $box 3]} return
    if {$soft} {
        create_blockage -region $box -soft
    } else {
        create_blockage -region $box
    }
}

# Surround each bank with the halo, and its pin edge with the short channel keep-out
foreach inst $banks {
    set box [$inst getBBox]
    set x1 [ord::dbu_to_microns [$box xMin]]
    set y1 [ord::dbu_to_microns [$box yMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set y2 [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        keep_out [expr {$x1 - $halo}] [expr {$y1 - $keepout}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]
    } else {
        keep_out [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $keepout}]
    }
}

# Block the strip between the SE banks and the notch when it is too narrow for useful rows
if {$south_leg_height - $se_top < 2 * $halo} {
    keep_out [expr {$se_x - $halo}] $se_top $width $south_leg_height
    puts [format "macros: blocked the %.2f um strip above the SE stack" [expr {$south_leg_height - $se_top}]]
}

# Keep the occupancy memory's halo
set box [$occupancy getBBox]
keep_out [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]

# Keep cells off a strip west of the occupancy memory, where a level asks for it (WGC_CORNER_KEEPOUT, in um)
# The strip runs from below the memory's lower left corner up to its halo's top. The nets from the capture
# rows under the notch to the query logic west of the memory, and those from above the memory to below
# it, turn round that corner and run north beside the memory. With cells up against the halo, the final
# global routes of wgc and wgc125 at commit 8de0c90 ended one track over on six gcell edges there; a
# square of 60 um below the corner left four, a strip 60 um wide one, and a strip 80 um wide none.
if {[info exists ::env(WGC_CORNER_KEEPOUT)] && $::env(WGC_CORNER_KEEPOUT) ne ""} {
    set size $::env(WGC_CORNER_KEEPOUT)
    set corner_x [ord::dbu_to_microns [$box xMin]]
    set corner_y [ord::dbu_to_microns [$box yMin]]
    set top_y [ord::dbu_to_microns [$box yMax]]
    keep_out [expr {$corner_x - $size}] [expr {$corner_y - $size}] $corner_x [expr {$top_y + $halo}]
    puts [format "macros: kept cells off a strip %.2f um wide west of the occupancy memory, from %.2f um below it" $size $size]
}

# Keep placement out of each channel mouth, softly, so the capture rows inside stay open
foreach channel_entry $channels {
    lassign $channel_entry side y1 y2 x
    if {$side eq "west"} {
        keep_out [expr {$x + $bank_width}] $y1 [expr {$x + $bank_width + $halo}] $y2 1
    } else {
        keep_out [expr {$x - $halo}] $y1 $x $y2 1
    }
}

# Keep placement out of a corridor beside the NW stack's mouths, softly, where the SE banks stand as pairs
# With 1,024-word banks the stack is 1,520 um tall, and the upper pair's signals run south past the
# lower pair's mouth beside it. With cells up to the mouths' keep-outs, three global routes of the
# first wgc8k netlist ended one to three tracks over there; with the corridor two ended clean.
if {$se_arrangement eq "pairs"} {
    keep_out [expr {$bank_width + $halo}] [expr {$height - $stack_height}] [expr {$bank_width + 2 * $halo}] $height 1
    puts [format "macros: kept a %.2f um corridor east of the NW stack's mouths free of cells" $halo]
}

# Keep placement out of a corridor west of the SE stack's mouths, softly, where a level asks for it
# (WGC_MOUTH_CORRIDOR, in um). The capture nets leave each mouth west into the densest logic, and
# the nets beside the mouth run north and south through the halo column. With cells packed up to the
# halo, the final global route of wgc125 ended five tracks over on four gcell edges at the lower
# corner of the upper SE mouth, and with a corridor of 20 um it ended clean.
if {$se_arrangement eq "stack" && [info exists ::env(WGC_MOUTH_CORRIDOR)] && $::env(WGC_MOUTH_CORRIDOR) ne ""} {
    set corridor $::env(WGC_MOUTH_CORRIDOR)
    foreach channel_entry $channels {
        lassign $channel_entry side y1 y2 x
        if {$side eq "east"} {
            keep_out [expr {$x - $halo - $corridor}] [expr {$y1 - $halo}] [expr {$x - $halo}] [expr {$y2 + $halo}] 1
        }
    }
    puts [format "macros: kept a %.2f um corridor west of the SE stack's mouths free of cells" $corridor]
}

# Keep cells out of the routing band in the middle of each channel
foreach channel_entry $channels {
    lassign $channel_entry side y1 y2 x
    set band_bottom [expr {$y1 + $keepout + $capture}]
    keep_out $x $band_bottom [expr {$x + $bank_width}] [expr {$band_bottom + $band}]
}
# Close the east end of the west pair's channel to signals
# Its pins east of the street's top are nearer the inner corner through the street than through
# the west mouth, so without the closure the street would carry both pairs' signals. The closure
# is a strip 2 um wide inside the channel's end, beyond the last pins, on the horizontal layers
# Metal3 and Metal5, on which alone a global route crosses it. The street so keeps its whole width
# where the east pair's signals turn into it, and its vertical tracks at the strip's ends: a strip
# on Metal2 and Metal4 too overflowed the global route by two tracks at both ends. Cells are kept
# off the strip and off the street's halo beside it.
if {$se_arrangement eq "pairs"} {
    set closed_x [expr {$se_x + $bank_width}]
    set closed_y1 $bank_height
    set closed_y2 [expr {$bank_height + $channel}]
    set closure 2.0
    keep_out [expr {$closed_x - $closure}] $closed_y1 [expr {$closed_x + $halo}] $closed_y2
    set tech [ord::get_db_tech]
    foreach layer {Metal3 Metal5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [ord::microns_to_dbu [expr {$closed_x - $closure}]] [ord::microns_to_dbu $closed_y1] \
            [ord::microns_to_dbu $closed_x] [ord::microns_to_dbu $closed_y2]
    }
    puts [format "macros: closed the west pair's channel from x = %.2f to %.2f um, y = %.2f to %.2f um, on Metal3 and Metal5" \
        [expr {$closed_x - $closure}] $closed_x $closed_y1 $closed_y2]
}
puts [format "macros: placed 9 memories, NW stack down to %.2f um, SE banks up to %.2f um" $nw_bottom $se_top]
