# Placed design check
# Run as: openroad -no_init -exit scripts/check_placed.tcl with DEF in the environment.
source [file join [file dirname [info script]] read_layout.tcl]
read_layout check_placed
set block [ord::get_db_block]
set failures 0

# Check that every macro lies inside the die, on the grid, and clear of the others
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        puts "check_placed: FAIL macro $name is not fixed"
        incr failures
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "check_placed: FAIL macro $name lies outside the die"
        incr failures
    }
    if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
        puts "check_placed: FAIL macro $name is off the 5 nm grid"
        incr failures
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            puts "check_placed: FAIL macro $name overlaps [$other getName]"
            incr failures
        }
    }
}
puts "check_placed: [llength $macros] macros checked"

# Check that each memory output's capture flip-flop stands at its pin
# The net of each connected output pin reaches, through buffers at most, flip-flop D pins, each of
# whose cell centre lies within 40 um of the pin, counted in x plus y. Unread outputs are skipped.
set capture_reach 40.0
set captured 0
set far 0
set farthest 0.0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set flops {}
        set loads 0
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                incr loads
                set inst [$load getInst]
                set mterm [[$load getMTerm] getName]
                if {$mterm eq "D"} {
                    lappend flops $inst
                } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        set name "[$macro getName]/[[$iterm getMTerm] getName]"
        if {!$loads} continue
        if {![llength $flops]} {
            puts "check_placed: FAIL memory output $name reaches no flip-flop"
            incr failures
            continue
        }
        foreach flop $flops {
            set box [$flop getBBox]
            set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
            set farthest [expr {max($farthest, $distance)}]
            incr captured
            if {$distance > $capture_reach} {
                incr far
                if {$far <= 5} {
                    puts [format "check_placed: FAIL capture flip-flop %s stands %.1f um from its pin %s" \
                        [$flop getName] $distance $name]
                }
            }
        }
    }
}
if {$captured == 0} {
    puts "check_placed: FAIL found no capture flip-flops at the memory outputs"
    incr failures
}
if {$far} {
    puts [format "check_placed: FAIL %d of %d capture flip-flops stand over %.0f um from their pins, the farthest %.1f um" \
        $far $captured $capture_reach $farthest]
    incr failures
} else {
    puts [format "check_placed: %d capture flip-flops stand within %.1f um of their pins (limit %.0f um)" \
        $captured $farthest $capture_reach]
}

# Check the legality of every cell
if {[catch {check_placement -verbose} message]} {
    puts "check_placed: FAIL check_placement: $message"
    incr failures
} else {
    puts "check_placed: every instance placed legally"
}

# Check that every supply pin reaches its net's grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "check_placed: FAIL $net grid: $message"
        incr failures
    } else {
        puts "check_placed: $net grid connected"
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 5} {
                puts "check_placed: FAIL [$inst getName]/[$mterm getName] is on no supply net"
            }
        }
    }
}
if {$unconnected} {
    incr failures
}
puts "check_placed: $unconnected supply pins on no net"

if {$failures} {
    puts "check_placed: FAILED ($failures)"
    exit 1
}
puts "check_placed: PASSED"
