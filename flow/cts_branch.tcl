# Memory clock branch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set branch_master [$db findMaster sg13g2_buf_16]
set branch_step [expr {1000 * $dbu}]
set stack_offset [expr {15 * $dbu}]

# Find a free place for a buffer near a point
# A point on a macro or off the rows is walked back towards the branch's start, one row at a time.
proc branch_place {x y from_x from_y} {
    set block [ord::get_db_block]
    set step [expr {hypot($x - $from_x, $y - $from_y)}]
    set count [expr {max(1, int($step / (3.78 * $::branch_dbu)))}]
    set margin [expr {10 * $::branch_dbu}]
    for {set i 0} {$i <= $count} {incr i} {
        set px [expr {round($x + ($from_x - $x) * $i / double($count))}]
        set py [expr {round($y + ($from_y - $y) * $i / double($count))}]
        set free 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$px >= [$box xMin] && $px < [$box xMax] - 10 * $::branch_dbu && $py >= [$box yMin] && $py < [$box yMax]} {
                set free 1
                break
            }
        }
        foreach macro $::branch_macros {
            lassign $macro x0 y0 x1 y1
            if {$px > $x0 - $margin && $px < $x1 + $margin && $py > $y0 - $margin && $py < $y1 + $margin} {
                set free 0
            }
        }
        if {$free} {
            return [list $px $py]
        }
    }
    return [list $from_x $from_y]
}

# Add a branch buffer at a point, driven by a net
proc branch_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $::branch_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block "${name}_clock"]
    $output_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output_net
        }
    }
    lappend ::branch_buffers $buffer
    return $output_net
}

# Run a chain of buffers from a net to a point, one every branch step at most
proc branch_chain {prefix input_net from_x from_y to_x to_y stages} {
    set net $input_net
    set last_x $from_x
    set last_y $from_y
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$from_x + ($to_x - $from_x) * $stage / double($stages)}]
        set y [expr {$from_y + ($to_y - $from_y) * $stage / double($stages)}]
        lassign [branch_place $x $y $last_x $last_y] x y
        set net [branch_buffer "${prefix}_$stage" $x $y $net]
        set last_x $x
        set last_y $y
    }
    return [list $net $last_x $last_y]
}

# Collect the macros and their held clock pins
set ::branch_master $branch_master
set ::branch_dbu $dbu
set ::branch_buffers {}
set ::branch_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend ::branch_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]

# Pair the clock pins that face each other across a channel
# Pins of one pair share their x and lie less than 120 um apart, above the 83 um channel and well below the
# 382 um between the pairs of a stack of 512-word banks (680 um at 1,024 words); pairs side by side
# differ in x, and the occupancy memory's pin stays alone.
set groups {}
foreach entry $::macro_clock_pins {
    lassign $entry macro_name pin_name
    set macro [$block findInst $macro_name]
    set pin [$macro findITerm $pin_name]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$macro getBBox]
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
        set group [lindex $groups $i]
        if {abs([dict get $group x] - $x) < $dbu && abs([dict get $group y] - $y) < 120 * $dbu} {
            dict lappend group pins $pin
            dict set group y [expr {([dict get $group y] + $y) / 2}]
            lset groups $i $group
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend groups [dict create x $x y $y pins [list $pin] \
            stack_x0 [$macro_box xMin] stack_x1 [$macro_box xMax] macro_y0 [$macro_box yMin] macro_y1 [$macro_box yMax]]
    }
}

# Aim each group's last buffer at its pins
# A pair's buffer stands in the middle of its channel, and a lone pin's buffer just outside its macro edge.
set stacks {}
for {set i 0} {$i < [llength $groups]} {incr i} {
    set group [lindex $groups $i]
    if {[llength [dict get $group pins]] == 1} {
        set y [dict get $group y]
        if {abs($y - [dict get $group macro_y0]) < abs($y - [dict get $group macro_y1])} {
            dict set group y [expr {$y - 12 * $dbu}]
        } else {
            dict set group y [expr {$y + 12 * $dbu}]
        }
        dict set group stack {}
    } else {
        set x0 [dict get $group stack_x0]
        set x1 [dict get $group stack_x1]
        if {$x0 <= [$core xMin]} {
            dict set group split_x [expr {$x1 + $stack_offset}]
        } else {
            dict set group split_x [expr {$x0 - $stack_offset}]
        }
        dict set group stack "$x0 $x1"
        dict lappend stacks "$x0 $x1" $i
    }
    lset groups $i $group
}

# Place the branch root beside the clock port
set root_net [[$block findBTerm clk_core] getNet]
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_x [expr {$port_x < $center_x ? $port_x + 20 * $dbu : $port_x - 20 * $dbu}]
lassign [branch_place $root_x $port_y $center_x $port_y] root_x root_y
set branch_root [branch_buffer memory_clock_root $root_x $root_y $root_net]

# Count the stages of every way from the root
# Each stack has a split buffer just outside its channel mouths and a buffer at the pins of each
# channel. Every way gets as many stages as the longest, so that the memories are clocked together.
set stack_stages {}
dict for {stack members} $stacks {
    set split_x [dict get [lindex $groups [lindex $members 0]] split_x]
    set split_y 0
    foreach member $members {
        set split_y [expr {$split_y + [dict get [lindex $groups $member] y]}]
    }
    set split_y [expr {$split_y / [llength $members]}]
    set reach [expr {abs($split_x - $root_x) + abs($split_y - $root_y)}]
    dict set stack_stages $stack [list $split_x $split_y [expr {max(1, int(ceil($reach / double($branch_step))))}]]
}
set depth 0
dict for {stack figures} $stack_stages {
    set depth [expr {max($depth, [lindex $figures 2] + 1)}]
}
foreach group $groups {
    if {[dict get $group stack] eq {}} {
        set reach [expr {abs([dict get $group x] - $root_x) + abs([dict get $group y] - $root_y)}]
        set depth [expr {max($depth, int(ceil($reach / double($branch_step))))}]
    }
}

# Build each stack's way: chain to the split, then a buffer at each channel's pins
set stack_index 0
dict for {stack figures} $stack_stages {
    lassign $figures split_x split_y
    set prefix "memory_clock_stack$stack_index"
    incr stack_index
    set stages [expr {$depth - 1}]
    lassign [branch_chain $prefix $branch_root $root_x $root_y $split_x $split_y $stages] split_net split_x split_y
    set channel 0
    foreach member [dict get $stacks $stack] {
        set group [lindex $groups $member]
        set pin_net [branch_buffer "${prefix}_pins$channel" [dict get $group x] [dict get $group y] $split_net]
        foreach pin [dict get $group pins] {
            $pin connect $pin_net
        }
        incr channel
    }
}

# Build the ways to lone memories
set lone 0
foreach group $groups {
    if {[dict get $group stack] ne {}} {
        continue
    }
    lassign [branch_chain "memory_clock_lone$lone" $branch_root $root_x $root_y [dict get $group x] [dict get $group y] $depth] pin_net
    foreach pin [dict get $group pins] {
        $pin connect $pin_net
    }
    incr lone
}

# Keep repairs off the branch
foreach buffer $::branch_buffers {
    set_dont_touch [get_cells [$buffer getName]]
}
puts "cts_branch: [llength $::branch_buffers] buffers ([$branch_master getName]) in [dict size $stacks] stacks and $lone lone ways, $depth stages below the root"
