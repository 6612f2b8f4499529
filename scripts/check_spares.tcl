# Spare cell check
# Run as: openroad -no_init -exit scripts/check_spares.tcl with DEF in the environment, and optionally
# SPARES (the flow's list of spares at placement) and USED (spare instances that a change uses, one a line).
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir read_layout.tcl]
read_layout check_spares
source [file join $script_dir .. flow outline.tcl]
set plan [wgc_plan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Mix of a group and the reach of the grid
set mix {
    sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
    sg13g2_mux2_1 2 sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1 sg13g2_tielo 1 sg13g2_tiehi 1
}
set reach 150.0

set failures 0
proc fail {message} {
    puts "check_spares: FAIL $message"
    incr ::failures
}

# Read the list of spares that a change uses
set used {}
if {[info exists ::env(USED)]} {
    set handle [open $::env(USED)]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne {} && ![string match "#*" $line]} {
            dict set used $line 1
        }
    }
    close $handle
    puts "check_spares: [dict size $used] spares used by a change, from $::env(USED)"
}

# Collect the spares by group
set groups {}
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(\d+)_[a-z0-9]*[a-z]\d+$} $name -> group]} {
        fail "$name does not name its group"
        continue
    }
    dict lappend groups $group $inst
    dict set spares $name $inst
}
if {![dict size $groups]} {
    fail "no spare cells (spare_*) in $::env(DEF)"
}

# Find the group's tielo net
proc group_low {insts} {
    foreach inst $insts {
        if {[[$inst getMaster] getName] ne "sg13g2_tielo"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    return NULL
}

# Check each group: its mix, its ties and its open outputs
set totals {}
set outlines {}
set untied 0
set driving 0
foreach group [lsort -dictionary [dict keys $groups]] {
    set insts [dict get $groups $group]
    set counts {}
    set x1 {}
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        dict incr counts $master
        dict incr totals $master
        set box [$inst getBBox]
        if {$x1 eq {}} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        } else {
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
    lappend outlines [list $group $x1 $y1 $x2 $y2]
    set short {}
    foreach {master count} $mix {
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$found < $count} {
            lappend short "$found of $count $master"
        }
    }
    if {[llength $short]} {
        fail "group $group has [join $short {, }]"
    }

    # Every input of a gate and the flip-flop's D on the group's tielo, every gate output open, the tiehi's net
    # without a load
    set low [group_low $insts]
    foreach inst $insts {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $used $name] || $master eq "sg13g2_tielo"} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$master eq "sg13g2_sdfrbpq_1"} {
                if {$pin eq "D" && ($net eq "NULL" || $net ne $low)} {
                    fail "$name/D is not on the group's tielo"
                    incr untied
                } elseif {$pin in {CLK RESET_B} && $net eq "NULL"} {
                    fail "$name/$pin is on no net"
                }
                continue
            }
            if {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $low)} {
                fail "$name/$pin is not on the group's tielo"
                incr untied
            }
            if {$master eq "sg13g2_tiehi" && [$iterm isOutputSignal] && $net eq "NULL"} {
                fail "$name/$pin is on no net, not the group's constant-1 net"
                incr driving
            }
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                # The tiehi drives the group's constant-1 net, with no load until a change uses it
                if {$master eq "sg13g2_tiehi" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                    continue
                }
                fail "$name/$pin drives [$net getName], and no change uses it"
                incr driving
            }
        }
    }
    puts [format "check_spares: group %s, %d cells in (%.2f, %.2f) to (%.2f, %.2f) um, tielo net %s" \
        $group [llength $insts] [um $x1] [um $y1] [um $x2] [um $y2] [expr {$low eq "NULL" ? "missing" : [$low getName]}]]
}
foreach {master count} $mix {
    set found [expr {[dict exists $totals $master] ? [dict get $totals $master] : 0}]
    puts [format "check_spares: %-18s %4d in %d groups" $master $found [dict size $groups]]
}
foreach master [dict keys $totals] {
    if {![dict exists $mix $master]} {
        puts [format "check_spares: %-18s %4d (not in the mix)" $master [dict get $totals $master]]
    }
}
puts "check_spares: [dict size $spares] spares, $untied inputs off their tie, $driving outputs wrongly connected"

# Compare with the spares at placement: the same cells, masters and places
if {[info exists ::env(SPARES)]} {
    if {![file exists $::env(SPARES)]} {
        fail "no spare list $::env(SPARES)"
    } else {
        set handle [open $::env(SPARES)]
        set listed 0
        set changed 0
        foreach line [split [read $handle] "\n"] {
            if {[string match "#*" $line] || [string trim $line] eq {}} continue
            lassign $line name master x y orient
            incr listed
            if {![dict exists $spares $name]} {
                fail "$name ($master) of the placed layout is missing"
                incr changed
                continue
            }
            set inst [dict get $spares $name]
            lassign [$inst getLocation] now_x now_y
            set now [list [[$inst getMaster] getName] $now_x $now_y [$inst getOrient]]
            if {$now ne [list $master $x $y $orient]} {
                fail "$name was $master at ($x, $y) $orient, and is $now"
                incr changed
            }
        }
        close $handle
        if {$listed != [dict size $spares]} {
            fail "$listed spares at placement and [dict size $spares] now"
        }
        puts "check_spares: $listed spares compared with $::env(SPARES), $changed missing or changed"
    }
}

# Find the channels between facing macros, as the floorplan draws them
set halo [ord::microns_to_dbu [dict get $plan halo]]
set channel_height [ord::microns_to_dbu [dict get $plan channel]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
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

# Find the street: the gap between two channels at one height, whose banks stand side by side
set streets {}
foreach west $channels {
    lassign $west wx1 wy1 wx2 wy2
    foreach east $channels {
        lassign $east ex1 ey1 ex2 ey2
        if {$ex1 > $wx2 && $ey1 == $wy1 && $ey2 == $wy2 && $ex1 - $wx2 < 2 * $channel_height + 4 * $halo} {
            set top $wy2
            foreach macro $macros {
                lassign $macro mx1 my1 mx2 my2
                if {$mx2 == $wx2 - $halo || $mx1 == $ex1 + $halo} {
                    set top [expr {max($top, $my2)}]
                }
            }
            lappend streets [list [expr {$wx2 - $halo}] 0 [expr {$ex1 + $halo}] $top]
        }
    }
}

# Measure the distance from each standard cell's centre to the nearest group outline
# Every cell is held to the reach; cells in a channel are counted apart too, since the channels have groups of their own.
set farthest 0.0
set farthest_name {}
set channel_farthest 0.0
set channel_name {}
set measured 0
set channel_cells 0
set street_farthest 0.0
set street_name {}
set street_cells 0
set far 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || ![$master isCore] || [$master getType] ne "CORE"} continue
    if {[string match spare_* $name] || [regexp {fill|decap|tap|antenna} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach outline $outlines {
        lassign $outline group gx1 gy1 gx2 gy2
        set distance [expr {hypot(max($gx1 - $x, 0, $x - $gx2), max($gy1 - $y, 0, $y - $gy2))}]
        if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq {}} break
    set nearest [um $nearest]
    set in_channel 0
    foreach channel $channels {
        lassign $channel cx1 cy1 cx2 cy2
        if {$x >= $cx1 && $x < $cx2 && $y >= $cy1 && $y < $cy2} {
            set in_channel 1
            break
        }
    }
    foreach street $streets {
        lassign $street sx1 sy1 sx2 sy2
        if {$x >= $sx1 && $x < $sx2 && $y >= $sy1 && $y < $sy2} {
            incr street_cells
            if {$nearest > $street_farthest} {
                set street_farthest $nearest
                set street_name $name
            }
        }
    }
    if {$in_channel} {
        incr channel_cells
        if {$nearest > $channel_farthest} {
            set channel_farthest $nearest
            set channel_name $name
        }
    }
    incr measured
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name $name
    }
    if {$nearest > $reach} {
        incr far
        if {$far <= 5} {
            fail [format "%s stands %.1f um from the nearest group" $name $nearest]
        }
    }
}
if {$measured == 0} {
    fail "no standard cells measured"
} elseif {$far} {
    fail [format "%d of %d cells stand over %.0f um from every group, the farthest %s at %.1f um" \
        $far $measured $reach $farthest_name $farthest]
} else {
    puts [format "check_spares: %d cells within %.1f um of a group (limit %.0f um), the farthest %s" \
        $measured $farthest $reach $farthest_name]
}
if {$channel_cells == 0} {
    fail "no cells found in the [llength $channels] channels"
} else {
    puts [format "check_spares: %d of them in %d channels, the farthest %.1f um from a group (%s)" \
        $channel_cells [llength $channels] $channel_farthest $channel_name]
}

if {![llength $streets]} {
    puts "check_spares: no street between side-by-side pairs"
} elseif {$street_cells == 0} {
    puts "check_spares: no cells in the street"
} else {
    puts [format "check_spares: %d of them in the street, the farthest %.1f um from a group (%s)" \
        $street_cells $street_farthest $street_name]
}

if {$failures} {
    puts "check_spares: FAILED ($failures)"
    exit 1
}
puts "check_spares: PASSED"
