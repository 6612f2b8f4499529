# Spares whose pins the routed wires of other nets cover
# A metal-only change routes its nets with every other net held. A free spare's pins have no access kept
# for them in the base route, so a Metal1 or Metal2 wire or a Via1 of another net over a pin can shut it
# in, and the router then finds no access point. This lists such spares, so that the assignment leaves
# them out. Run with ODB (the routed start) and OUT (the list to write) in the environment.
foreach name {ODB OUT} {
    if {![info exists ::env($name)]} {
        puts "shut_spares: $name is not set"
        exit 1
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set bin 20000

# Pin boxes of the spares, binned
set pins {}
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spares
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set entry [list [$inst getName] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                dict lappend pins "$bx $by" $entry
            }
        }
    }
}
if {$spares == 0} {
    puts "shut_spares: FAIL no spares in $::env(ODB)"
    exit 1
}

# Metal2 tracks over each pin, and the other nets' Metal2 shapes and Via1 cuts along them
# A track over a pin is open where no shape of another net covers it over the pin's whole height. A pin
# with no open track has no way up from Metal1, and a spare with such a pin is shut in.
set tech [ord::get_db_tech]
set metal2 [$tech findLayer Metal2]
set grid [$block findTrackGrid $metal2]
if {$grid eq "NULL"} {
    puts "shut_spares: FAIL no Metal2 tracks"
    exit 1
}
set tracks [lsort -integer -unique [$grid getGridX]]
set half [expr {[$metal2 getWidth] / 2}]
set covers {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set net_name [$net getName]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
        } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
            continue
        }
        incr shapes
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                if {![dict exists $pins "$bx $by"]} continue
                foreach entry [dict get $pins "$bx $by"] {
                    lassign $entry inst pin pin_net px1 py1 px2 py2
                    if {$pin_net eq $net_name} continue
                    if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
                        dict lappend covers "$inst $pin" [list $x1 $y1 $x2 $y2]
                    }
                }
            }
        }
    }
}

# Judge each pin's tracks
set shut {}
set checked {}
dict for {key entries} $pins {
    foreach entry $entries {
        lassign $entry inst pin pin_net px1 py1 px2 py2
        if {[dict exists $checked "$inst $pin"]} continue
        dict set checked "$inst $pin" 1
        set open 0
        set count 0
        foreach x $tracks {
            if {$x - $half < $px1 || $x + $half > $px2} continue
            incr count
            set spans {}
            if {[dict exists $covers "$inst $pin"]} {
                foreach box [dict get $covers "$inst $pin"] {
                    lassign $box x1 y1 x2 y2
                    if {$x1 < $x + $half && $x2 > $x - $half} {
                        lappend spans [list $y1 $y2]
                    }
                }
            }
            set reach $py1
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span y1 y2
                if {$y1 > $reach} break
                set reach [expr {max($reach, $y2)}]
            }
            if {$reach < $py2} {
                set open 1
                break
            }
        }
        if {$count == 0} {
            continue
        }
        if {!$open} {
            puts "shut_spares: $inst/$pin has none of its $count Metal2 tracks open"
            dict set shut $inst 1
        }
    }
}
set handle [open $::env(OUT) w]
puts $handle "# spares with a pin whose Metal2 tracks other nets cover, written by scripts/shut_spares.tcl"
foreach inst [lsort [dict keys $shut]] {
    puts $handle $inst
}
close $handle
puts "shut_spares: $spares spares, $shapes Metal2 shapes and Via1 cuts read, [dict size $shut] spares shut in; wrote $::env(OUT)"
