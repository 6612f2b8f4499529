# Grid finishing of wgc

# Take the rail vias out of the query crossing
# Each Metal1-to-TopMetal1 stack, with the Metal5 patch that pads it to the minimum area,
# takes about four horizontal tracks from its gcell, and the query's east-west wires between
# the SE stack and the west logic overflowed by one track at exactly the strap columns there.
# The rails in the crossing are fed through the stacks on the straps either side, at most
# 76 um further.
# The crossing lies between the SE banks in a stack and the inner corner, so it is cleared only
# in that arrangement.
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[dict get [wgc_plan] se_arrangement] eq "stack"} {
    lassign {1330 620 1480 860} crossing_x1 crossing_y1 crossing_x2 crossing_y2
    set removed 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {$x > $crossing_x1 && $x < $crossing_x2 && $y > $crossing_y1 && $y < $crossing_y2} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
    }
    puts "pdn_pins: removed $removed rail vias and their patches from the query crossing"
    if {$removed == 0} {
        error "pdn_pins: no rail vias found in the query crossing"
    }
}

# Keep the block's supply pins on TopMetal1 only
# Rails and memory stripes that end on the die edge become pins too, on Metal1 and Metal5,
# so each supply pin is made again from its TopMetal1 shapes alone.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "TopMetal1"} {
                lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
    puts "pdn_pins: $name keeps [llength $shapes] pin shapes on TopMetal1"
}
