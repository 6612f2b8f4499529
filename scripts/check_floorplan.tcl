# Floorplan check

# Run as: openroad -no_init -exit scripts/check_floorplan.tcl
# with DEF (the placed layout) and optionally FLOW_CONFIG (default flow/config.mk) in the environment.
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set script_dir [file dirname [file normalize [info script]]]

# Targets
# The floorplan is sized at 52% of the synthesized netlist; tie cells, scan flip-flops and
# placement repair add up to about 8 points before the layout is checked.
set utilization_low 0.50
set utilization_high 0.60
set channel_low 80.0
set channel_high 86.0
set corner_reach 300.0
set grid_layers {Metal1 Metal5 TopMetal1}

set failures 0
proc report {ok name text} {
    global failures
    if {$ok} {
        puts "check_floorplan: PASS $name: $text"
    } else {
        puts "check_floorplan: FAIL $name: $text"
        incr failures
    }
}

# Read the layout
source [file join $script_dir read_layout.tcl]
read_layout check_floorplan
source [file join $script_dir .. flow outline.tcl]
set plan [wgc_plan]
dict with plan {}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} { ord::dbu_to_microns $value }

# Sort the instances
set cells {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[[$inst getMaster] isCore] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}

# Utilization of the L-shaped core
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
report [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] utilization \
    [format "(%.0f cells + %.0f macros) / %.0f L core = %.3f, target %.2f to %.2f" \
    $cell_area $macro_area $core_area $utilization $utilization_low $utilization_high]

# Find the pin edge of each memory from its orientation
# The kit's memories carry every signal pin on the master's bottom edge.
set pin_edges {}
foreach inst $macros {
    set edge [dict get {R0 bottom MY bottom MX top R180 top} [$inst getOrient]]
    dict set pin_edges $inst $edge
}
proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Macro orientation: every slot bank stands R0 or MX and faces a partner across a channel
# The banks are never rotated, so that their upright Metal4 supply pins cross the Metal5 stripes.
set banks [lmap inst $macros {expr {[[$inst getMaster] getName] eq $bank_master ? $inst : [continue]}}]
set turned [lmap inst $banks {expr {[$inst getOrient] in {R0 MX} ? [continue] : "[$inst getName] [$inst getOrient]"}}]
set channels {}
foreach upper $banks {
    if {[dict get $pin_edges $upper] ne "bottom"} continue
    lassign [box_of $upper] ux1 uy1 ux2 uy2
    foreach lower $banks {
        lassign [box_of $lower] lx1 ly1 lx2 ly2
        set gap [expr {$uy1 - $ly2}]
        if {[dict get $pin_edges $lower] eq "top" && $lx1 == $ux1 && $lx2 == $ux2 && $gap >= $channel_low && $gap <= $channel_high} {
            lappend channels [list $upper $lower $ux1 $ly2 $ux2 $uy1]
        }
    }
}
set paired {}
foreach channel_entry $channels {
    lappend paired [lindex $channel_entry 0] [lindex $channel_entry 1]
}
set lonely [lmap inst $banks {expr {$inst in $paired ? [continue] : [$inst getName]}}]
report [expr {[llength $banks] == 8 && [llength $channels] == 4 && ![llength $lonely] && ![llength $turned]}] orientation \
    [format "%d slot banks (%s) in %d pin-facing pairs across %.0f to %.0f um channels%s%s" [llength $banks] $bank_master \
    [llength $channels] $channel_low $channel_high [expr {[llength $lonely] ? ", unpaired: $lonely" : ""}] \
    [expr {[llength $turned] ? ", not R0 or MX: $turned" : ""}]]

# Sort the banks by the edges that they stand flush with
set flush {}
set nw_bottom $height
foreach inst $banks {
    lassign [box_of $inst] x1 y1 x2 y2
    if {$x1 == 0.0} {
        lappend flush [expr {$y2 == $height ? "NW" : "W"}]
        set nw_bottom [expr {min($nw_bottom, $y1)}]
    } elseif {$x2 == $width} {
        lappend flush [expr {$y1 == 0.0 ? "SE" : "E"}]
    }
}
set west_count [llength [lsearch -all -regexp $flush {^N?W$}]]
set east_count [llength [lsearch -all -regexp $flush {^S?E$}]]
set se_west $width
foreach inst $banks {
    lassign [box_of $inst] x1 y1 x2 y2
    if {$x1 > 0.0} {
        set se_west [expr {min($se_west, $x1)}]
    }
}

# Stacks and pairs as the outline and the memories call for them
# A SE stack stands flush with the east and south edges. SE pairs stand side by side on the south
# edge, the east pair flush with the east edge and a street one channel wide between them. The
# east pair's channel opens into the street, and the west pair's channel is closed at its east
# end to signals on the horizontal layers Metal3 and Metal5.
set closed_ends {}
if {$se_arrangement eq "stack"} {
    report [expr {"NW" in $flush && "SE" in $flush && $west_count == 4 && $east_count == 4}] stacks \
        "$west_count banks on the west edge up to the north edge, $east_count on the east edge down to the south edge"
} else {
    set problems {}
    set street 0.0
    if {"NW" ni $flush || $west_count != 4} {
        lappend problems "$west_count banks on the west edge up to the north edge"
    }
    set se_channels [lsort -real -index 2 [lmap entry $channels {expr {[lindex $entry 2] > 0.0 ? $entry : [continue]}}]]
    if {[llength $se_channels] != 2} {
        lappend problems "[llength $se_channels] SE pairs"
    } else {
        lassign $se_channels west_pair east_pair
        lassign [box_of [lindex $west_pair 1]] wx1 wy1 wx2 wy2
        lassign [box_of [lindex $east_pair 1]] ex1 ey1 ex2 ey2
        set street [expr {$ex1 - $wx2}]
        if {$wy1 != 0.0 || $ey1 != 0.0} {
            lappend problems "a pair off the south edge"
        }
        if {$ex2 != $width} {
            lappend problems [format "the east pair %.2f um short of the east edge" [expr {$width - $ex2}]]
        }
        if {$street < $channel_low || $street > $channel_high} {
            lappend problems [format "a street of %.2f um, not %.0f to %.0f um" $street $channel_low $channel_high]
        }
        if {[lindex $west_pair 3] != [lindex $east_pair 3] || [lindex $west_pair 5] != [lindex $east_pair 5]} {
            lappend problems "channels at different heights"
        }

        # Find the layers whose obstructions span the west channel's height within a halo of its east end
        set channel_y1 [lindex $west_pair 3]
        set channel_y2 [lindex $west_pair 5]
        set closed {}
        set closure_x $wx2
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[um [$box xMin]] < $wx2 + $halo && [um [$box xMax]] > $wx2 - $halo \
                && [um [$box yMin]] <= $channel_y1 && [um [$box yMax]] >= $channel_y2} {
                lappend closed [[$box getTechLayer] getName]
                set closure_x [expr {min($closure_x, [um [$box xMin]])}]
            }
        }
        set open_layers [lmap layer {Metal3 Metal5} {expr {$layer in $closed ? [continue] : $layer}}]
        if {[llength $open_layers]} {
            lappend problems "the west channel open to the street on [join $open_layers {, }]"
        }
        lappend closed_ends [list "closed end of [[lindex $west_pair 0] getName]" $closure_x $channel_y1 [expr {$wx2 + $halo}] $channel_y2]
    }
    report [expr {![llength $problems]}] stacks \
        [format "%d banks on the west edge up to the north edge; SE pairs on the south edge from x = %.2f um with a %.2f um street%s" \
        $west_count $se_west $street [expr {[llength $problems] ? "; wrong: [join $problems {; }]" : ", the west channel closed at its east end"}]]
}

# Occupancy memory at the inner corner, against the notch edge, pins down toward the core
set occupancy [lmap inst $macros {expr {[[$inst getMaster] getName] eq $occupancy_master ? $inst : [continue]}}]
set occupancy_top $height
if {[llength $occupancy] == 1} {
    set inst [lindex $occupancy 0]
    lassign [box_of $inst] x1 y1 x2 y2
    set occupancy_top $y2
    set edge [dict get $pin_edges $inst]
    set at_corner [expr {abs($x2 - $notch_x) < 0.001 && abs($y1 - $notch_y) < 0.001}]
    report [expr {$at_corner && $edge eq "bottom"}] occupancy \
        [format "%s with its lower right corner at (%.2f, %.2f) um, the inner corner at (%.2f, %.2f) um, pins on its %s edge" \
        $occupancy_master $x2 $y1 $notch_x $notch_y $edge]
} else {
    report 0 occupancy "found [llength $occupancy] occupancy memories"
}

# Keep-outs: the halo around each memory, the strip along each pin edge in a channel, the channel mouths and bands
set keepouts {}
foreach inst $macros {
    lassign [box_of $inst] x1 y1 x2 y2
    set below [expr {[dict get $pin_edges $inst] eq "bottom" && [[$inst getMaster] getName] eq $bank_master ? $keepout : $halo}]
    set above [expr {[dict get $pin_edges $inst] eq "top" && [[$inst getMaster] getName] eq $bank_master ? $keepout : $halo}]
    lappend keepouts [list "halo of [$inst getName]" [expr {$x1 - $halo}] [expr {$y1 - $below}] [expr {$x2 + $halo}] [expr {$y2 + $above}]]
}
foreach channel_entry $channels {
    lassign $channel_entry upper lower x1 y1 x2 y2
    if {$x1 == 0.0} {
        lappend keepouts [list "mouth of [$upper getName]" $x2 $y1 [expr {$x2 + $halo}] $y2]
    } else {
        lappend keepouts [list "mouth of [$upper getName]" [expr {$x1 - $halo}] $y1 $x1 $y2]
    }
    set band_bottom [expr {$y1 + $keepout + $capture}]
    lappend keepouts [list "band below [$upper getName]" $x1 $band_bottom $x2 [expr {$band_bottom + $band}]]
}
lappend keepouts {*}$closed_ends
if {$se_arrangement eq "pairs"} {
    lappend keepouts [list "corridor beside the NW stack" [expr {$bank_width + $halo}] $nw_bottom [expr {$bank_width + 2 * $halo}] $height]
}
if {[info exists ::env(WGC_CORNER_KEEPOUT)] && $::env(WGC_CORNER_KEEPOUT) ne "" && [llength $occupancy] == 1} {
    set size $::env(WGC_CORNER_KEEPOUT)
    lassign [box_of [lindex $occupancy 0]] x1 y1 x2 y2
    lappend keepouts [list "strip west of the occupancy memory" [expr {$x1 - $size}] [expr {$y1 - $size}] $x1 [expr {$y2 + $halo}]]
}
if {[info exists ::env(WGC_MOUTH_CORRIDOR)] && $::env(WGC_MOUTH_CORRIDOR) ne "" && $se_arrangement eq "stack"} {
    set corridor $::env(WGC_MOUTH_CORRIDOR)
    foreach channel_entry $channels {
        lassign $channel_entry upper lower x1 y1 x2 y2
        if {$x1 != 0.0} {
            lappend keepouts [list "corridor west of the mouth of [$upper getName]" [expr {$x1 - $halo - $corridor}] \
                [expr {$y1 - $halo}] [expr {$x1 - $halo}] [expr {$y2 + $halo}]]
        }
    }
}
set intruders {}
foreach inst $cells {
    lassign [box_of $inst] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    foreach keepout_entry $keepouts {
        lassign $keepout_entry name kx1 ky1 kx2 ky2
        if {$x > $kx1 && $x < $kx2 && $y > $ky1 && $y < $ky2} {
            dict lappend intruders $name [$inst getName]
            break
        }
    }
}
set intruder_count 0
dict for {name names} $intruders {
    incr intruder_count [llength $names]
    puts "check_floorplan:   [llength $names] cells in the $name, such as [lindex $names 0]"
}
report [expr {$intruder_count == 0}] keep-outs \
    [format "%d cells inside %d halos, mouths, bands, closed ends, corridors and strips (%.1f um halo, %.2f um at pin edges in channels, %.2f um bands)" \
    $intruder_count [llength $keepouts] $halo $keepout $band]

# Pin sides
# Pins on the notch edge end the Metal3 minimum spacing short of it.
set notch_gap [um [[$tech findLayer Metal3] getSpacing]]
set misplaced {}
set counts {west 0 south 0 notch 0}
set spans {west {} south {} notch {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        clk_core - rst_core_n - pt_* { set side notch }
        rpt_* { set side south }
        s_axi_* - scan_* - reg_phase - rst_reg_n - rst_por_n { set side west }
        default { set side none }
    }
    set found 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x1 [um [$box xMin]]
            set y1 [um [$box yMin]]
            set x2 [um [$box xMax]]
            set y2 [um [$box yMax]]
            switch -- $side {
                west  { set found [expr {$x1 == 0.0 && $layer in {Metal3 Metal5}}] }
                south { set found [expr {$y1 == 0.0 && $layer in {Metal2 Metal4}}] }
                notch { set found [expr {abs($x2 + $notch_gap - $notch_x) < 0.001 && $y1 >= $notch_y && $layer in {Metal3 Metal5}}] }
            }
            if {$found} {
                dict lappend spans $side [expr {$side eq "south" ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
            }
        }
    }
    if {$found} {
        dict incr counts $side
    } else {
        lappend misplaced $name
    }
}
report [expr {![llength $misplaced]}] pin-sides \
    "[dict get $counts notch] on the notch edge, [dict get $counts south] on the south edge, [dict get $counts west] on the west edge[expr {[llength $misplaced] ? ", off their edge: [lrange $misplaced 0 9]" : ""}]"

# Pin spans: edge points above the occupancy memory, reports west of the SE banks and the notch,
# registers and scan below the NW stack's halo
proc span_of {spans side} {
    set places [dict get $spans $side]
    if {![llength $places]} {
        return {0.0 0.0}
    }
    return [list [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
}
lassign [span_of $spans notch] notch_low notch_high
lassign [span_of $spans south] south_low south_high
lassign [span_of $spans west] west_low west_high
set report_limit [expr {min($notch_x, $se_west) - $halo}]
set west_limit [expr {$nw_bottom - $halo}]
report [expr {$notch_low >= $occupancy_top && $south_high <= $report_limit && $west_high <= $west_limit}] pin-spans \
    [format "notch pins %.2f to %.2f um above the occupancy memory's top at %.2f um, reports %.2f to %.2f um up to %.2f um, west pins %.2f to %.2f um up to %.2f um" \
    $notch_low $notch_high $occupancy_top $south_low $south_high $report_limit $west_low $west_high $west_limit]

# West pitch: the pins spread evenly over the edge below the NW stack's halo, from one halo above
# the south edge to a second halo below the stack's, within a Metal3 pitch
set west_count [dict get $counts west]
set metal3_pitch [um [[$tech findLayer Metal3] getPitch]]
if {$west_count > 1} {
    set pitch [expr {($west_high - $west_low) / ($west_count - 1)}]
    set planned [expr {($nw_bottom - 3 * $halo) / $west_count}]
    report [expr {abs($pitch - $planned) <= $metal3_pitch / ($west_count - 1) + 0.001 && $pitch >= 2 * $metal3_pitch}] west-pitch \
        [format "%d pins %.3f um apart (%.2f Metal3 pitches), planned %.3f um from %.2f um of edge below the NW stack" \
        $west_count $pitch [expr {$pitch / $metal3_pitch}] $planned [expr {$nw_bottom - 3 * $halo}]]
} else {
    report 0 west-pitch "found $west_count pins on the west edge"
}

# Routing layers in the flow settings
set handle [open $config]
set settings [read $handle]
close $handle
set top_layer [expr {[regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> found] ? $found : "unset"}]
set bottom_layer [expr {[regexp -line {^\s*export\s+MIN_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> found] ? $found : "unset"}]
report [expr {$top_layer eq "Metal5" && $bottom_layer in {Metal1 Metal2}}] routing-layers \
    "signals from $bottom_layer to $top_layer in $config"

# Grid: wires only on the Metal1 rails, Metal5 and TopMetal1; nothing on TopMetal2
set wrong {}
set stripes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                    dict incr wrong "[$net getName] via to TopMetal2"
                }
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni $grid_layers || ($layer eq "Metal1" && [$sbox getWireShapeType] ne "FOLLOWPIN")} {
                dict incr wrong "[$net getName] on $layer"
            }
            if {$layer eq "Metal5" && [$sbox getWireShapeType] eq "STRIPE"} {
                lappend stripes [list [$net getName] [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
            }
        }
    }
}
set pins_layers {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        dict incr wrong "no $name pin"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr pins_layers "$name on [[$box getTechLayer] getName]"
        }
    }
}
report [expr {![dict size $wrong]}] grid-layers \
    "supply wires on [join $grid_layers {, }], block pins [join [dict keys $pins_layers] {, }][expr {[dict size $wrong] ? "; wrong: $wrong" : ""}]"
report [expr {[llength [dict keys $pins_layers]] == 2 && [string match "*TopMetal1" [lindex [dict keys $pins_layers] 0]] && [string match "*TopMetal1" [lindex [dict keys $pins_layers] 1]]}] grid-pins \
    "supply pins: [join [dict keys $pins_layers] {, }]"

# Grid over the memories: each supply pin crossed by a Metal5 stripe of its net
set unreached {}
foreach inst $macros {
    lassign [box_of $inst] ox oy ox2 oy2
    set master [$inst getMaster]
    set master_height [um [$master getHeight]]
    set mirrored [expr {[$inst getOrient] in {MX R180}}]
    foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [expr {$pin eq "VSS!" ? "VSS" : "VDD"}]
        set crossed 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set y1 [um [$box yMin]]
                set y2 [um [$box yMax]]
                if {$mirrored} {
                    lassign [list [expr {$master_height - $y2}] [expr {$master_height - $y1}]] y1 y2
                }
                set x1 [expr {$ox + [um [$box xMin]]}]
                set x2 [expr {$ox + [um [$box xMax]]}]
                set y1 [expr {$oy + $y1}]
                set y2 [expr {$oy + $y2}]
                foreach stripe $stripes {
                    lassign $stripe stripe_net sx1 sy1 sx2 sy2
                    if {$stripe_net eq $net && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                        set crossed 1
                        break
                    }
                }
                if {$crossed} break
            }
            if {$crossed} break
        }
        if {!$crossed} {
            lappend unreached "[$inst getName]/$pin"
        }
    }
}
report [expr {![llength $unreached]}] grid-memories \
    "[llength $macros] memories, every VDD!, VDDARRAY! and VSS! pin crossed by Metal5[expr {[llength $unreached] ? "; not reached: $unreached" : ""}]"

# Verdict
if {$failures} {
    puts "check_floorplan: FAILED ($failures checks)"
    exit 1
}
puts "check_floorplan: PASSED"
exit 0
