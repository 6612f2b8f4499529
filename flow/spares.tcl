# Spare cells of wgc

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] cell_kinds.tcl]
set plan [wgc_plan]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([dict get $plan halo] * $dbu)}]
set channel_height [expr {round([dict get $plan channel] * $dbu)}]

# Grid of the groups: step along a grid row, pitch of the grid rows, first point, reach of a group
set grid_step [expr {round(240.0 * $dbu)}]
set grid_pitch [expr {round(207.9 * $dbu)}]
set grid_x0 [expr {round(120.0 * $dbu)}]
set grid_y0 [expr {round(103.95 * $dbu)}]
set reach [expr {round(150.0 * $dbu)}]

# Cells of a group, by kind, in its two rows
set spare_masters {
    inv sg13g2_inv_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
    mux sg13g2_mux2_1 xor sg13g2_xor2_1 flop sg13g2_sdfrbpq_1 tielo sg13g2_tielo tiehi sg13g2_tiehi
    buf sg13g2_buf_4
}
set spare_rows {
    {mux flop buf mux}
    {inv nand nor a21oi tielo xor tiehi o21ai nor nand inv}
}

# Size the group in sites and rows
set first_row [lindex [$block getRows] 0]
set site [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_widths {}
foreach kinds $spare_rows {
    set width 0
    foreach kind $kinds {
        set master [$db findMaster [dict get $spare_masters $kind]]
        if {$master eq "NULL"} {
            error "spares: no master [dict get $spare_masters $kind]"
        }
        incr width [$master getWidth]
    }
    lappend row_widths $width
}
set group_width [expr {(([tcl::mathfunc::max {*}$row_widths] + $site - 1) / $site) * $site}]
set group_height [expr {[llength $spare_rows] * $row_height}]

# Collect the rows by their lower edge, as x spans with their site origin and orientation
set levels {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [expr {[$box xMin] % $site}] [$row getOrient]]
}

# Collect the places that take no group: blockages, macros with their halos, and the capture channels
set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
set macro_insts {}
set halos {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend macro_insts $inst
        lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Find the channels: the gap between two macros that face each other, no taller than a capture channel,
# widened by the halo at both ends so that the mouth keep-out belongs to it
set channels {}
foreach lower $macros {
    lassign $lower lx1 ly1 lx2 ly2
    foreach upper $macros {
        lassign $upper ux1 uy1 ux2 uy2
        set x1 [expr {max($lx1, $ux1)}]
        set x2 [expr {min($lx2, $ux2)}]
        set gap [expr {$uy1 - $ly2}]
        if {$x1 < $x2 && $gap > 0 && $gap <= $channel_height} {
            lappend channels [list [expr {$x1 - $halo}] $ly2 [expr {$x2 + $halo}] $uy1]
        }
    }
}
# The channels' own rows take groups of their own later, clear of the blockages and fixed cells only
set channel_obstacles $obstacles
lappend obstacles {*}$halos {*}$channels
puts "spares: [llength $macros] macros, [llength $channels] channels, [llength $obstacles] places without groups"

# Intersect two lists of x spans
proc spare_overlap {spans others} {
    set result {}
    foreach span $spans {
        lassign $span a1 a2
        foreach other $others {
            lassign $other b1 b2
            if {max($a1, $b1) < min($a2, $b2)} {
                lappend result [list [expr {max($a1, $b1)}] [expr {min($a2, $b2)}]]
            }
        }
    }
    return $result
}

# Find the free x spans that run through every row from y up to y + height, on sites of one origin,
# clear of the obstacles; the result is {origin spans}, or nothing where a row is missing
proc spare_free {y height row_height levels obstacles} {
    if {![dict exists $levels $y]} {
        return {}
    }
    set origin [lindex [dict get $levels $y] 0 2]
    set free {}
    for {set level $y} {$level < $y + $height} {incr level $row_height} {
        if {![dict exists $levels $level]} {
            return {}
        }
        set spans {}
        foreach span [dict get $levels $level] {
            lassign $span x1 x2 span_origin
            if {$span_origin == $origin} {
                lappend spans [list $x1 $x2]
            }
        }
        if {$level == $y} {
            set free $spans
        } else {
            set free [spare_overlap $free $spans]
        }
    }
    foreach box $obstacles {
        lassign $box bx1 by1 bx2 by2
        if {$by1 >= $y + $height || $by2 <= $y} continue
        set cut {}
        foreach span $free {
            lassign $span x1 x2
            if {$bx2 <= $x1 || $bx1 >= $x2} {
                lappend cut $span
                continue
            }
            if {$bx1 > $x1} {
                lappend cut [list $x1 $bx1]
            }
            if {$bx2 < $x2} {
                lappend cut [list $bx2 $x2]
            }
        }
        set free $cut
    }
    return [list $origin $free]
}

# Find the free place for a group nearest a point
# A place spans two rows that abut, on their common sites; its cost is the distance from the point
# to the group's centre. The result is {cost x y}, or nothing.
proc spare_place {target_x target_y width height row_height site levels obstacles} {
    set order {}
    dict for {y spans} $levels {
        lappend order [list [expr {abs($y + $height / 2 - $target_y)}] $y]
    }
    set best {}
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry dy y
        if {[llength $best] && $dy >= [lindex $best 0]} break
        set free [spare_free $y $height $row_height $levels $obstacles]
        if {![llength $free]} continue
        lassign $free origin spans
        foreach span $spans {
            lassign $span x1 x2
            set low [expr {$x1 + (($origin - $x1) % $site + $site) % $site}]
            set high [expr {$x2 - $width}]
            set high [expr {$high - (($high - $origin) % $site + $site) % $site}]
            if {$high < $low} continue
            set x [expr {$origin + round(double($target_x - $width / 2 - $origin) / $site) * $site}]
            set x [expr {min(max($x, $low), $high)}]
            set cost [expr {hypot($x + $width / 2 - $target_x, $dy)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $x $y]
            }
        }
    }
    return $best
}

# Sample the free rows every ten sites, binned by the reach
# These are the places that a cell may take, in placement or in any later step, so every one of
# them must come within reach of a group. A sample counts as reached half a step inside the reach,
# so that a cell between two samples is reached too.
set sample_step [expr {10 * $site}]
set cover [expr {$reach - $sample_step / 2}]
set ::spare_samples {}
set ::spare_covered {}
set ::spare_bins {}
dict for {y spans} $levels {
    set free [spare_free $y $row_height $row_height $levels $obstacles]
    if {![llength $free]} continue
    foreach span [lindex $free 1] {
        lassign $span x1 x2
        for {set x [expr {$x1 + $sample_step / 2}]} {$x < $x2} {incr x $sample_step} {
            set sample_y [expr {$y + $row_height / 2}]
            dict lappend ::spare_bins "[expr {$x / $reach}] [expr {$sample_y / $reach}]" [llength $::spare_samples]
            lappend ::spare_samples [list $x $sample_y]
            lappend ::spare_covered 0
        }
    }
}

# Count the free row places within reach of a group's outline that no group reaches yet, and mark them
# reached when asked
proc spare_reach {x1 y1 x2 y2 reach mark} {
    set count 0
    for {set bin_x [expr {($x1 - $reach) / $reach}]} {$bin_x <= ($x2 + $reach) / $reach} {incr bin_x} {
        for {set bin_y [expr {($y1 - $reach) / $reach}]} {$bin_y <= ($y2 + $reach) / $reach} {incr bin_y} {
            if {![dict exists $::spare_bins "$bin_x $bin_y"]} continue
            foreach index [dict get $::spare_bins "$bin_x $bin_y"] {
                if {[lindex $::spare_covered $index]} continue
                lassign [lindex $::spare_samples $index] x y
                if {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2)) <= $reach} {
                    incr count
                    if {$mark} {
                        lset ::spare_covered $index 1
                    }
                }
            }
        }
    }
    return $count
}

# Lay the hexagonal grid over the die, odd grid rows shifted by half a step
# Every point within half a step or half a pitch of the die belongs to it, so that the cells along the
# west and north edges are covered too.
set die [$block getDieArea]
set on_rows {}
set off_rows {}
set grid_row 0
set first_y $grid_y0
while {$first_y - $grid_pitch > [$die yMin] - $grid_pitch / 2} {
    incr first_y -$grid_pitch
    incr grid_row
}
for {set y $first_y} {$y < [$die yMax] + $grid_pitch / 2} {incr y $grid_pitch} {
    set first_x [expr {$grid_x0 + ($grid_row % 2 ? $grid_step / 2 : 0)}]
    while {$first_x - $grid_step > [$die xMin] - $grid_step / 2} {
        incr first_x -$grid_step
    }
    set level [expr {[$die yMin] + (($y - [$die yMin]) / $row_height) * $row_height}]
    set free [spare_free $level $row_height $row_height $levels $obstacles]
    for {set x $first_x} {$x < [$die xMax] + $grid_step / 2} {incr x $grid_step} {
        set inside 0
        foreach span [lindex $free 1] {
            if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
                set inside 1
            }
        }
        if {$inside} {
            lappend on_rows [list $x $y]
        } else {
            lappend off_rows [list $x $y]
        }
    }
    incr grid_row
}
puts [format "spares: %d grid points, %d on free rows, %d free row places sampled every %.1f um" \
    [expr {[llength $on_rows] + [llength $off_rows]}] [llength $on_rows] [llength $::spare_samples] \
    [expr {double($sample_step) / $dbu}]]

# Keep the groups off the capture rows below the occupancy memory's read pins
# The capture flip-flops are placed after the groups, in the rows nearest their pins beyond the
# halo, and a group under the pins pushed one of them 40.3 um from its pin. The rows are kept
# where a capture flip-flop centred on a read pin would stand, and still count as places that a
# group must reach.
set capture_depth [expr {round(([dict get $plan halo] + [dict get $plan capture]) * $dbu)}]
foreach inst $macro_insts {
    if {[[$inst getMaster] getName] ne [dict get $plan occupancy_master]} continue
    set pins_x {}
    set flop_width 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                set flop_width [expr {max($flop_width, [[[$load getInst] getMaster] getWidth])}]
                set pin [$iterm getBBox]
                lappend pins_x [$pin xMin] [$pin xMax]
            }
        }
    }
    if {![llength $pins_x]} continue
    set x1 [expr {[tcl::mathfunc::min {*}$pins_x] - $flop_width / 2}]
    set x2 [expr {[tcl::mathfunc::max {*}$pins_x] + $flop_width / 2}]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        lappend obstacles [list $x1 [expr {[$box yMin] - $capture_depth}] $x2 [$box yMin]]
    } else {
        lappend obstacles [list $x1 [$box yMax] $x2 [expr {[$box yMax] + $capture_depth}]]
    }
    puts [format "spares: no group below the read pins of %s, from x = %.2f to %.2f um" [$inst getName] \
        [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}]]
}

# Place a group near each grid point on free rows
set groups {}
set ::spare_outlines {}
foreach point $on_rows {
    lassign $point x y
    set spot [spare_place $x $y $group_width $group_height $row_height $site $levels $obstacles]
    if {![llength $spot]} {
        error [format "spares: no free place for a group near (%.2f, %.2f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lassign $spot cost gx gy
    set outline [list $gx $gy [expr {$gx + $group_width}] [expr {$gy + $group_height}]]
    spare_reach {*}$outline $cover 1
    lappend groups [list $x $y $gx $gy $cost]
    lappend obstacles $outline
    lappend ::spare_outlines $outline
}

# Move each other point to the nearest free place, nearest first, and keep it where it reaches rows
# that no group reaches yet
# A point on a memory, a halo, a channel, a blockage or off the L has no rows under it. Only where it
# serves rows that the grid leaves out does it take a group, so that no group stands beside another.
set candidates {}
foreach point $off_rows {
    lassign $point x y
    set spot [spare_place $x $y $group_width $group_height $row_height $site $levels $obstacles]
    if {[llength $spot]} {
        lappend candidates [list [lindex $spot 0] $x $y]
    }
}
set moved 0
set dropped [expr {[llength $off_rows] - [llength $candidates]}]
foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate cost x y
    set spot [spare_place $x $y $group_width $group_height $row_height $site $levels $obstacles]
    if {![llength $spot]} {
        incr dropped
        continue
    }
    lassign $spot cost gx gy
    set outline [list $gx $gy [expr {$gx + $group_width}] [expr {$gy + $group_height}]]
    if {[spare_reach {*}$outline $cover 0] == 0} {
        incr dropped
        continue
    }
    spare_reach {*}$outline $cover 1
    lappend groups [list $x $y $gx $gy $cost]
    lappend obstacles $outline
    lappend ::spare_outlines $outline
    incr moved
}
set unreached [expr {[llength $::spare_covered] - [tcl::mathop::+ {*}$::spare_covered]}]
puts [format "spares: %d groups, %d of them moved off their grid point, %d points dropped; %d free row places out of reach" \
    [llength $groups] $moved $dropped $unreached]

# Name the root net of each clock: the net of its source port or pin
set clock_roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } elseif {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL"} {
            set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        } else {
            error "spares: cannot find the source $name of clock [get_name $clock]"
        }
        dict set clock_roots [$net getName] [get_name $clock]
    }
}

# Trace a clock pin back through buffers and clock gates to its domain's root net
proc spare_clock_root {iterm roots} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[dict exists $roots [$net getName]]} {
            return $net
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        switch -- [cell_kind [$inst getMaster]] {
            clock_gate { set net [[$inst findITerm CLK] getNet] }
            buffer {
                set net NULL
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        set net [$input getNet]
                    }
                }
            }
            default { return {} }
        }
    }
    return {}
}

# Trace a net back through buffers and inverters to its source: {tie INST}, {port NAME}, {cell INST} or {none}
proc spare_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind in {tie_low tie_high}} {
            return [list tie [$inst getName]]
        }
        if {$kind ni {buffer inverter}} {
            return [list cell [$inst getName]]
        }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return none
}

# Keep each flip-flop's clock root and each net's source, since many groups ask for the same ones
proc spare_flop_root {inst roots} {
    set name [$inst getName]
    if {![dict exists $::spare_flop_roots $name]} {
        set root [spare_clock_root [$inst findITerm CLK] $roots]
        dict set ::spare_flop_roots $name [expr {$root eq {} ? {} : [$root getName]}]
    }
    return [dict get $::spare_flop_roots $name]
}
set ::spare_flop_roots {}

proc spare_net_source {net} {
    set name [$net getName]
    if {![dict exists $::spare_net_sources $name]} {
        dict set ::spare_net_sources $name [spare_source $net]
    }
    return [dict get $::spare_net_sources $name]
}
set ::spare_net_sources {}

# Collect the functional flip-flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ni {flop scan_flop} || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
puts "spares: [llength $flops] functional flip-flops, clock roots [dict values $clock_roots]"

# Groups in the capture channels
# The grid takes no group in a channel, whose rows lie in the memories' halos, yet its capture flip-flops
# and memory ties stand up to 825 um from the mouth. Each channel with rows therefore takes its own groups,
# evenly along it, on the two rows next to the routing band (the capture flip-flops take the rows nearest
# their pins), on alternate sides of the band. The count is the fewest whose reach covers every row place
# of the channel, from the farthest row on the other side of the band.
set channel_groups {}
set channel_samples {}
set channel_number 0
foreach channel [lsort -integer -index 1 [lsort -integer -index 0 $channels]] {
    lassign $channel cx1 cy1 cx2 cy2
    # The channel's rows, clipped to it
    set inside {}
    dict for {y spans} $levels {
        if {$y < $cy1 || $y + $row_height > $cy2} continue
        foreach span $spans {
            lassign $span x1 x2 origin orient
            set x1 [expr {max($x1, $cx1)}]
            set x2 [expr {min($x2, $cx2)}]
            if {$x1 < $x2} {
                dict lappend inside $y [list $x1 $x2 $origin $orient]
            }
        }
    }
    set blocked $channel_obstacles
    # The memories whose pin edges face the channel
    set facing {}
    foreach box $macros inst $macro_insts {
        lassign $box mx1 my1 mx2 my2
        if {($my2 == $cy1 || $my1 == $cy2) && max($mx1, $cx1) < min($mx2, $cx2)} {
            lappend facing $inst
        }
    }
    foreach outline $::spare_outlines {
        lappend blocked $outline
    }
    set samples {}
    dict for {y spans} $inside {
        set free [spare_free $y $row_height $row_height $inside $channel_obstacles]
        if {![llength $free]} continue
        foreach span [lindex $free 1] {
            lassign $span x1 x2
            for {set x [expr {$x1 + $sample_step / 2}]} {$x < $x2} {incr x $sample_step} {
                lappend samples [list $x [expr {$y + $row_height / 2}]]
            }
        }
    }
    if {![llength $samples]} continue
    incr channel_number
    # The two rows next to the band on each side: the free levels below and above the channel's middle
    set middle [expr {($cy1 + $cy2) / 2}]
    set low_levels {}
    set high_levels {}
    foreach sample $samples {
        set level [expr {[lindex $sample 1] - $row_height / 2}]
        if {$level < $middle} {
            lappend low_levels $level
        } else {
            lappend high_levels $level
        }
    }
    set sides {}
    if {[llength $low_levels]} {
        set top [tcl::mathfunc::max {*}$low_levels]
        lappend sides [list [expr {$top + $row_height - $group_height}] [expr {$top + $row_height}]]
    }
    if {[llength $high_levels]} {
        set bottom [tcl::mathfunc::min {*}$high_levels]
        lappend sides [list $bottom [expr {$bottom + $group_height}]]
    }
    # Reach along the channel from the farthest row, across the band
    set dy 0
    foreach side $sides {
        lassign $side gy1 gy2
        foreach sample $samples {
            set sy [lindex $sample 1]
            set dy [expr {max($dy, $gy1 - $sy, $sy - $gy2)}]
        }
    }
    if {$dy >= $cover} {
        error [format "spares: channel %d is too tall for the reach (%.1f um across)" $channel_number [expr {double($dy) / $dbu}]]
    }
    set along [expr {sqrt(double($cover) * $cover - double($dy) * $dy)}]
    set xs [lmap sample $samples {lindex $sample 0}]
    set sx1 [tcl::mathfunc::min {*}$xs]
    set sx2 [tcl::mathfunc::max {*}$xs]
    set count [expr {max(1, int(ceil(($sx2 - $sx1) / (2 * $along + $group_width))))}]
    puts [format "spares: channel %d (%.2f to %.2f um), %d row places, %.1f um across the band, %.1f um along it: %d groups" \
        $channel_number [expr {double($cx1) / $dbu}] [expr {double($cx2) / $dbu}] [llength $samples] \
        [expr {double($dy) / $dbu}] [expr {$along / $dbu}] $count]
    for {set order 0} {$order < $count} {incr order} {
        set x [expr {round($sx1 + ($order + 0.5) * ($sx2 - $sx1) / $count)}]
        lassign [lindex $sides [expr {$order % [llength $sides]}]] gy1 gy2
        set y [expr {($gy1 + $gy2) / 2}]
        set spot [spare_place $x $y $group_width $group_height $row_height $site $inside $blocked]
        if {![llength $spot] || [lindex $spot 2] != $gy1} {
            error [format "spares: no free place for a group next to the band of channel %d near %.2f um" \
                $channel_number [expr {double($x) / $dbu}]]
        }
        lassign $spot cost gx gy
        set outline [list $gx $gy [expr {$gx + $group_width}] [expr {$gy + $group_height}]]
        lappend blocked $outline
        lappend ::spare_outlines $outline
        lappend channel_groups [list $x $y $gx $gy $cost $facing]
    }
    lappend channel_samples {*}$samples
}
# Every channel row place must lie within reach of a group
set out_of_reach 0
foreach sample $channel_samples {
    lassign $sample x y
    set best {}
    foreach outline $::spare_outlines {
        lassign $outline x1 y1 x2 y2
        set distance [expr {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2))}]
        if {$best eq {} || $distance < $best} {
            set best $distance
        }
    }
    if {$best > $cover} {
        incr out_of_reach
    }
}
puts [format "spares: %d groups in %d channels, %d channel row places, %d out of reach" \
    [llength $channel_groups] $channel_number [llength $channel_samples] $out_of_reach]
if {$out_of_reach} {
    error "spares: $out_of_reach channel row places out of reach of every group"
}

# Number the groups in grid order, south to north and west to east, then the channels' groups
set groups [lsort -integer -index 1 [lsort -integer -index 0 $groups]]
lappend groups {*}$channel_groups

# Create one cell of a group on its row
proc spare_cell {block db name master_name x y levels} {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set orient [lindex [dict get $levels $y] 0 3]
    foreach span [dict get $levels $y] {
        lassign $span x1 x2 origin row_orient
        if {$x >= $x1 && $x < $x2} {
            set orient $row_orient
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

# Fill each group, tie its inputs low and clock its flip-flop like the logic around it
set held_cells {}
set held_nets {}
set domain_counts {}
set index 0
foreach group $groups {
    lassign $group x y gx gy cost facing
    set tag [format "spare_%02d" [incr index]]
    set row_y $gy
    set insts {}
    set counters {}
    foreach kinds $spare_rows width $row_widths {
        set cell_x [expr {$gx + (($group_width - $width) / 2 / $site) * $site}]
        foreach kind $kinds {
            set number [expr {[dict exists $counters $kind] ? [dict get $counters $kind] : 0}]
            dict set counters $kind [expr {$number + 1}]
            set inst [spare_cell $block $db "${tag}_$kind$number" [dict get $spare_masters $kind] $cell_x $row_y $levels]
            lappend insts $kind $inst
            incr cell_x [[$inst getMaster] getWidth]
        }
        incr row_y $row_height
    }

    # Tie every gate input and the flip-flop's D to the group's tielo
    # The tiehi drives a net of its own with no load, the group's constant 1 (spare_GG_high), so that a
    # metal-only change only moves input pins onto it. A tie with no net at all reads as no cell in a
    # netlist, and then as a cell added once a change connects it.
    set low [odb::dbNet_create $block "${tag}_low"]
    set high [odb::dbNet_create $block "${tag}_high"]
    set gates 0
    foreach {kind inst} $insts {
        switch -- $kind {
            tielo {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $low
                    }
                }
                lappend held_cells [$inst getName]
            }
            tiehi {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $high
                    }
                }
                lappend held_cells [$inst getName]
            }
            flop {
                [$inst findITerm D] connect $low
                set flop $inst
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                lappend held_cells [$inst getName]
                incr gates
            }
        }
    }
    lappend held_nets [$low getName] [$high getName]

    # Find the domain of the eight nearest flip-flops
    set centre_x [expr {$gx + $group_width / 2}]
    set centre_y [expr {$gy + $group_height / 2}]
    set nearest {}
    foreach entry $flops {
        lassign $entry fx fy inst
        lappend nearest [list [expr {hypot($fx - $centre_x, $fy - $centre_y)}] $inst]
    }
    set nearest [lsort -real -index 0 $nearest]
    set votes {}
    if {[llength $facing]} {
        # In a channel, the logic around the group is the memories and their capture flip-flops, which the
        # capture step moves there only later: take the clock of the memories' clock pins.
        foreach inst $facing {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set root [spare_clock_root $iterm $clock_roots]
                if {$root ne {}} {
                    dict incr votes [$root getName]
                }
            }
        }
    } else {
        foreach entry $nearest {
            set root [spare_flop_root [lindex $entry 1] $clock_roots]
            if {$root eq {}} continue
            dict incr votes $root
            if {[tcl::mathop::+ {*}[dict values $votes]] >= 8} break
        }
    }
    if {![dict size $votes]} {
        error "spares: $tag finds no flip-flop clocked from a clock root"
    }
    set root_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]

    # Take the domain's reset from its eight nearest flip-flops with a live one
    # Only a reset from a cell counts: the synchronizer stages take the raw reset port, on which the spare
    # would be released asynchronously. The most common source wins, so that a lone flip-flop on another
    # reset of the domain (the divider toggle on rst_por_n) is not followed.
    set reset_votes {}
    set reset_nets {}
    foreach entry $nearest {
        set inst [lindex $entry 1]
        set net [[$inst findITerm RESET_B] getNet]
        if {$net eq "NULL" || [spare_flop_root $inst $clock_roots] ne $root_name} continue
        set source [spare_net_source $net]
        if {[lindex $source 0] ne "cell"} continue
        set source [lindex $source 1]
        if {![dict exists $reset_nets $source]} {
            dict set reset_nets $source [list $net [$inst getName]]
        }
        dict incr reset_votes $source
        if {[tcl::mathop::+ {*}[dict values $reset_votes]] >= 8} break
    }
    if {![dict size $reset_votes]} {
        error "spares: $tag finds no live reset in the domain of $root_name"
    }
    set reset_source [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_votes] 0]
    lassign [dict get $reset_nets $reset_source] reset reset_from
    set root [$block findNet $root_name]
    [$flop findITerm CLK] connect $root
    [$flop findITerm RESET_B] connect $reset
    dict incr domain_counts [dict get $clock_roots $root_name]
    puts [format "spares: %s at (%.2f, %.2f) um, %.1f um from grid point (%.2f, %.2f), %d gates, %s (%d of %d votes), reset %s from %s (as %s)" \
        $tag [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] [expr {$cost / $dbu}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $gates [dict get $clock_roots $root_name] \
        [dict get $votes $root_name] [tcl::mathop::+ {*}[dict values $votes]] [$reset getName] $reset_source $reset_from]
}

# Connect the supplies, then hold the gates, ties and tie nets
# The flip-flops stay free, because the tree builder stops at a held sink; the clock tree step holds them.
global_connect
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

set domains [join [lmap {name count} $domain_counts {format "%d on %s" $count $name}] ", "]
set group_size [llength [concat {*}$spare_rows]]
puts [format "spares: %d groups of %d cells, %d spares, %d moved off their grid point; flip-flops %s" \
    [llength $groups] $group_size [expr {[llength $groups] * $group_size}] $moved $domains]

# List the spares beside the results, so that later layouts can be compared with their placement
set list_file [file join [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}] spares.txt]
set handle [open $list_file w]
puts $handle "# instance master x y orientation, in database units"
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    puts $handle "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
}
close $handle
puts "spares: wrote $list_file"
