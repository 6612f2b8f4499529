# Pin placement of wgc

source [file join [file dirname [info script]] outline.tcl]
set plan [wgc_plan]
dict with plan {}
set block [ord::get_db_block]

# Sort the ports into their edges
set notch_pins {clk_core rst_core_n}
set south_pins {}
set west_pins {}
set scan_pins {}
set axi_pins {}
set names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend names [$bterm getName]
    }
}
foreach name [lsort -dictionary $names] {
    switch -glob -- $name {
        clk_core - rst_core_n {}
        pt_* { lappend notch_pins $name }
        rpt_* { lappend south_pins $name }
        scan_* { lappend scan_pins $name }
        s_axi_* { lappend axi_pins $name }
        rst_reg_n - rst_por_n - reg_phase { lappend west_pins $name }
        default { error "pins: port $name has no edge in the plan" }
    }
}
set west_pins [concat $scan_pins $west_pins $axi_pins]

# Spread a group evenly along one edge, centred on the layer's tracks
# The router counts the notch outside the L as an obstruction, so pins on the notch edge
# end the layer's minimum spacing short of it, where the chip's wire reaches them.
proc place_group {names edge from to layer} {
    upvar 1 notch_x notch_x
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pin_width [ord::dbu_to_microns [$tech_layer getWidth]]
    set pin_length 1.0
    set notch_gap [ord::dbu_to_microns [$tech_layer getSpacing]]
    set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
    set step [expr {($to - $from) / [llength $names]}]
    if {$step < 2 * $pitch} {
        error [format "pins: %d pins do not fit %.2f um of the %s edge" [llength $names] [expr {$to - $from}] $edge]
    }
    set index 0
    foreach name $names {
        set along [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
        switch -- $edge {
            west  { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $pin_width] }
            notch { set location [list [expr {$notch_x - $notch_gap - $pin_length / 2}] $along]; set size [list $pin_length $pin_width] }
            south { set location [list $along [expr {$pin_length / 2}]]; set size [list $pin_width $pin_length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
    puts [format "pins: %d on the %s edge from %.2f to %.2f um on %s, %.2f um apart" \
        [llength $names] $edge $from $to $layer $step]
}

# Edge points, clock and core reset on the notch's inner edge, above the occupancy memory
place_group $notch_pins notch [expr {$notch_y + $occupancy_height + 2 * $halo}] [expr {$height - $halo}] Metal3

# Reports on the south edge, under the lanes and west of the SE banks
set report_span 400.0
set report_end [expr {min($notch_x, $se_x)}]
place_group $south_pins south [expr {$report_end - $report_span}] [expr {$report_end - $halo}] Metal4

# Registers, resets and scan on the west edge, below the NW stack
# Their pitch follows from the port count and the edge left below the stack's halo.
place_group $west_pins west $halo [expr {$height - $stack_height - 2 * $halo}] Metal3
