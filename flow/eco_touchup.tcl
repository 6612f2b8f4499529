# Touch-up of the routed ECO, for the levels that ask for it
# Two last repairs on the routed database, after the ECO's timing and electrical repair:
# - each listed output port gets a delay cell in place of its port buffer, for the hold budget that
#   the hand-off views read without the reconvergence credit of the block's own timing;
# - each clock trunk that the detailed router left with a piece under its rule's width, away from
#   its pins, is routed again with the nets around that piece.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set ::dbu [$block getDefUnits]
set ::tech [[ord::get_db] getTech]

source [file join [file dirname [info script]] eco_common.tcl]
read_routed_parasitics 6_1_fill
lassign [report_routed_timing touchup before] setup_before hold_before

# Hold slack of an output port, without reconvergence credit
proc port_hold {port} {
    set ::sta_crpr_enabled 0
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay min -sort_by_slack -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [get_property $path slack]}]
    set ::sta_crpr_enabled 1
    return $slack
}

# Find a clock trunk's pieces under the rule's width that are neither a pin stub nor a via patch
# A stub lies within the stub reach of one pin; a via patch is at most the patch size a side and
# covers a via of the net. These are the clock report's terms.
set ::stub_reach 3.0
set ::patch_size 1.0
proc narrow_pieces {net rule} {
    set dbu $::dbu
    set stub_reach $::stub_reach
    set patch_size $::patch_size
    set reach [expr {round($stub_reach * $dbu)}]
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set pieces {}
    set vias {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lappend pieces [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set narrow {}
    foreach piece $pieces {
        lassign $piece layer x0 y0 x1 y1
        set layer_rule [$rule getLayerRule $layer]
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        if {$layer_rule ne "NULL" && $width >= [$layer_rule getWidth]} {
            continue
        }
        set stub 0
        foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
                set stub 1
                break
            }
        }
        if {$stub} {
            continue
        }
        if {max($x1 - $x0, $y1 - $y0) <= round($patch_size * $dbu)} {
            set patch 0
            foreach via $vias {
                lassign $via vx0 vy0 vx1 vy1
                if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
                    set patch 1
                    break
                }
            }
            if {$patch} {
                continue
            }
        }
        lappend narrow [list [$layer getName] $x0 $y0 $x1 $y1]
    }
    return $narrow
}

proc trunk_rule {} {
    set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} {
        error "touchup: no clock_trunk rule in the layout"
    }
    return $rule
}

proc narrow_trunks {} {
    set rule [trunk_rule]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set net_rule [$net getNonDefaultRule]
        if {$net_rule eq "NULL" || [$net_rule getName] ne "clock_trunk"} {
            continue
        }
        set narrow [narrow_pieces $net $rule]
        if {[llength $narrow]} {
            dict set found [$net getName] $narrow
        }
    }
    return $found
}

# Name the ordinary nets with wire inside a box
proc nets_in_box {block x0 y0 x1 y1} {
    set names {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                lappend names [$net getName]
                break
            }
        }
    }
    return $names
}

# Choose the repairs
set delay_ports {}
if {[info exists ::env(WGC_TOUCHUP_DELAY_PORTS)]} {
    set delay_ports $::env(WGC_TOUCHUP_DELAY_PORTS)
}
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set port_margin $::env(WGC_TOUCHUP_PORT_MARGIN)
set swaps {}
foreach name $delay_ports {
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "output"} {
        error "touchup: $name is no output port"
    }
    set bterm [$block findBTerm $name]
    set driver [[[$bterm getNet] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] || [llength [[$bterm getNet] getITerms]] != 1} {
        error "touchup: port $name is driven by [$driver getName] ($master), not by a port buffer alone"
    }
    set slack [port_hold $name]
    puts [format "touchup: port %s holds %.3f ns without reconvergence credit, through %s (%s)" \
        $name $slack [$driver getName] $master]
    if {$slack < $port_margin} {
        dict set swaps [$driver getName] $name
    }
}
set trunks [narrow_trunks]
proc report_narrow {trunks} {
    dict for {name narrow} $trunks {
        foreach piece $narrow {
            lassign $piece layer x0 y0 x1 y1
            puts [format "touchup: trunk %s has %.2f um at %.2f um on %s at (%.2f %.2f)-(%.2f %.2f)" $name \
                [expr {max($x1 - $x0, $y1 - $y0) / double($::dbu)}] [expr {min($x1 - $x0, $y1 - $y0) / double($::dbu)}] \
                $layer [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
        }
    }
}
report_narrow $trunks
puts "touchup: [dict size $swaps] port buffers to swap, [dict size $trunks] trunks under their width"
if {[dict size $swaps] == 0 && [dict size $trunks] == 0} {
    puts "touchup: nothing to change"
    puts "touchup: done"
    exit
}

# Swap the port buffers and legalize them, the other cells held
remove_fillers
global_route -start_incremental
set nets {}
if {[dict size $swaps] > 0} {
    dict for {inst port} $swaps {
        # The smallest delay cell that brings the port to the margin
        foreach cell $delay_cells {
            replace_cell $inst $cell
            set slack [port_hold $port]
            puts [format "touchup: port %s holds %.3f ns without reconvergence credit through %s" $port $slack $cell]
            if {$slack >= $port_margin} {
                break
            }
        }
        if {$slack < $port_margin} {
            error [format "touchup: port %s holds %.3f ns with the largest delay cell, under %.3f ns" $port $slack $port_margin]
        }
        foreach iterm [[$block findInst $inst] getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $swaps [$inst getName]]} {
            dict set held [$inst getName] 1
        }
    }
    legalize_around $block $held
}

# Route the trunks again with the nets around their narrow pieces, each round from a wider box
# The box reaches farther along the piece's layer than across it: on wgc8k the trunk left its track
# for a wire 16 um further along it. There the router drew a wrong-way jog on Metal5 at the layer's
# 0.2 um, and drew it again in the same place when the trunk and the nets round it were routed again.
# So each narrow piece gets an obstruction on its layer for the rest of the touch-up, and the trunk
# must change track elsewhere or through the next layer. The obstructions are taken out before the
# database is written. Where a level keeps access to its spares' pins, the router keeps
# off them as in the ECO.
set window 5.0
set reach 25.0
set flow_dir [file dirname [info script]]
set spare_access [expr {[info exists ::env(WGC_SPARE_ACCESS)] && $::env(WGC_SPARE_ACCESS) eq "1"}]
set obstructions {}
set round 0
while 1 {
    incr round
    set reroute $nets
    dict for {name narrow} $trunks {
        lappend reroute $name
        foreach piece $narrow {
            lassign $piece layer x0 y0 x1 y1
            lappend obstructions [odb::dbObstruction_create $block [$::tech findLayer $layer] $x0 $y0 $x1 $y1]
            set along [expr {round($reach * $round * $::dbu)}]
            set across [expr {round($window * $round * $::dbu)}]
            if {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
                set grow_x $along
                set grow_y $across
            } else {
                set grow_x $across
                set grow_y $along
            }
            lappend reroute {*}[nets_in_box $block [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}]]
        }
    }
    set reroute [lsort -unique $reroute]
    set destroyed [destroy_wires $block $reroute]
    drop_route_markers
    if {$round == 1} {
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_touchup.rpt
    }
    puts [format "touchup: round %d reroutes %d nets, boxes %.0f um along and %.0f um across each narrow piece, %d obstructions" \
        $round $destroyed [expr {$reach * $round}] [expr {$window * $round}] [llength $obstructions]]
    if {$spare_access} {
        source [file join $flow_dir route_spare_keepouts.tcl]
    }
    route_and_fill touchup $::env(REPORTS_DIR)/5_touchup_drc_$round.rpt
    if {$spare_access} {
        source [file join $flow_dir route_spare_release.tcl]
    }
    set trunks [narrow_trunks]
    puts "touchup: round $round leaves [dict size $trunks] trunks under their width"
    report_narrow $trunks
    if {[dict size $trunks] == 0} {
        break
    }
    if {$round == 6} {
        error "touchup: trunks [dict keys $trunks] stay under their width after $round rounds"
    }
    set nets {}
    remove_fillers
}
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

read_routed_parasitics 6_1_fill
lassign [report_routed_timing touchup after] setup_after hold_after
report_tns -digits 3
foreach name $delay_ports {
    puts [format "touchup: port %s holds %.3f ns without reconvergence credit in the routed touch-up" $name [port_hold $name]]
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "touchup: done"
