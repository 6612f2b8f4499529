# Routed wire of the memory read paths
# Run by make read-paths, with DEF (a routed layout) in the environment.
# For each memory output that is read, the routed wire from the pin to its capture flip-flops'
# D pins, through any buffers, and the buffers on the way; per memory the longest and the mean.
source [file join [file dirname [info script]] read_layout.tcl]
read_layout read_path_wires
set block [ord::get_db_block]
set failures 0
set unrouted 0

proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return -1
    }
    return [ord::dbu_to_microns [$wire getLength]]
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set lengths {}
    set longest {0 {} 0}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set total 0.0
        set buffers 0
        set flops 0
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            set length [wire_um $net]
            if {$length < 0} {
                incr unrouted
                if {$unrouted <= 3} {
                    puts "read_path_wires: no routed wire on [$net getName] ([llength [$net getITerms]] pins)"
                }
                continue
            }
            set total [expr {$total + $length}]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "D"} {
                    incr flops
                } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        if {!$flops} continue
        lappend lengths $total
        if {$total > [lindex $longest 0]} {
            set longest [list $total [[$iterm getMTerm] getName] $buffers]
        }
    }
    if {![llength $lengths]} continue
    set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
    puts [format "read_path_wires: %-28s %2d outputs, mean %6.1f um, longest %6.1f um at %s through %d buffers" \
        [$macro getName] [llength $lengths] $mean {*}$longest]
}
if {$unrouted} {
    puts "read_path_wires: FAIL $unrouted nets of the read paths have no routed wire"
    exit 1
}
