# Routed ECO of wgc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_common.tcl]
read_routed_parasitics 5_eco_in

# Note each cell's master, fill and taps left out
proc cell_masters {block} {
    set masters {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {fill|tap|antenna|decap} $master]} {
            continue
        }
        dict set masters [$inst getName] $master
    }
    return $masters
}
set before [cell_masters $block]

# Report the timing before the ECO
lassign [report_routed_timing eco before] setup hold electrical
report_tns -digits 3

# Find the clock tree cells that drive a clock pin over the clock slew limit
# Electrical repair leaves clock nets alone, so these drivers are sized up here.
proc slow_clock_drivers {block limit} {
    set drivers {}
    set worst 0.0
    set worst_pin {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $limit} {
                set driver [[$net getFirstOutput] getInst]
                dict set drivers [$driver getName] [format "%.3f ns at %s" $slew [get_full_name $pin]]
            }
        }
    }
    puts [format "eco: worst clock pin slew %.3f ns at %s" $worst $worst_pin]
    return $drivers
}
set clock_limit $::env(WGC_ECO_CLOCK_SLEW)
set clock_drivers [slow_clock_drivers $block $clock_limit]
puts "eco: [dict size $clock_drivers] clock drivers over $clock_limit ns of slew"

set slew_margin $::env(WGC_ECO_SLEW_MARGIN)
set slew_pins [data_slew_pins $block $::env(WGC_ECO_SLEW_LIMIT) $slew_margin eco]
puts "eco: $slew_pins data pins over the slew limit less $slew_margin%"

# Choose the repairs that the routed design needs
set setup_margin $::env(WGC_ECO_SETUP_MARGIN)
set hold_margin $::env(WGC_ECO_HOLD_MARGIN)
set repairs {}
if {$electrical > 0 || $slew_pins > 0} {
    lappend repairs electrical
}
if {$setup < $setup_margin} {
    lappend repairs setup
}
if {$hold < $hold_margin} {
    lappend repairs hold
}
if {[dict size $clock_drivers] > 0} {
    lappend repairs clock
}

# Find the budgeted input ports whose hold lies under the port margin, where a level sets one
# The hand-off views time a port from the mean clock arrival of their own session. At scan_in[0] of
# wgc at commit 2e5d60a, whose first flip-flop stands behind a clock gate, they read 0.058 ns less
# hold slack than this session, and missed the budget by 0.004 ns at fast.
set short_ports {}
if {[info exists ::env(WGC_ECO_PORT_HOLD_MARGIN)] && $::env(WGC_ECO_PORT_HOLD_MARGIN) ne ""} {
    set port_margin $::env(WGC_ECO_PORT_HOLD_MARGIN)
    foreach port [get_ports {pt_* rpt_* s_axi_* scan_in*}] {
        if {[get_property $port direction] ne "input"} {
            continue
        }
        set path [lindex [find_timing_paths -from $port -path_delay min -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} {
            continue
        }
        set slack [get_property $path slack]
        if {$slack < $port_margin} {
            set endpoint [get_full_name [get_property $path endpoint]]
            dict set short_ports [get_full_name $port] $endpoint
            puts [format "eco: port %s holds %.3f ns at %s, under %.3f ns" [get_full_name $port] $slack $endpoint $port_margin]
        }
    }
    puts "eco: [dict size $short_ports] input ports under $port_margin ns of hold"
    if {[dict size $short_ports] > 0} {
        lappend repairs ports
    }
}
puts "eco: repairs needed: [expr {[llength $repairs] ? [join $repairs {, }] : {none}}]"

# Repair on an incremental global route
if {[llength $repairs] > 0} {
    remove_fillers
    global_route -start_incremental
    if {"clock" in $repairs} {
        dict for {name reason} $clock_drivers {
            set master [[[$block findInst $name] getMaster] getName]
            if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size] || $size >= 16} {
                error "eco: no larger cell for clock driver $name ($master), $reason"
            }
            replace_cell $name ${family}_[expr {$size * 2}]
        }
    }
    if {"electrical" in $repairs} {
        repair_design -slew_margin $slew_margin -cap_margin 0
    }
    if {"setup" in $repairs} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    }
    if {"hold" in $repairs} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    }

    # Put a delay cell in front of each short port's endpoint
    dict for {port endpoint} $short_ports {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $endpoint] -buffer_name port_hold -net_name port_hold
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -sort_by_slack -group_path_count 1] 0]
        puts [format "eco: port %s holds %.3f ns after its delay cell" $port [get_property $path slack]]
    }
}

# List what changed, cell by cell
set after [cell_masters $block]
set changed_insts {}
set changes 0
dict for {name master} $after {
    if {![dict exists $before $name]} {
        puts "eco: added $name ($master)"
        lappend changed_insts $name
        incr changes
    } elseif {[dict get $before $name] ne $master} {
        puts "eco: resized $name ([dict get $before $name] to $master)"
        lappend changed_insts $name
        incr changes
    }
}
dict for {name master} $before {
    if {![dict exists $after $name]} {
        puts "eco: removed $name ($master)"
        incr changes
    }
}

# Stop if a repair reached a spare cell
set spares_changed {}
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {[string match spare_* $name] && (![dict exists $before $name] || ![dict exists $after $name]
        || [dict get $before $name] ne [dict get $after $name])} {
        lappend spares_changed $name
    }
}
if {[llength $spares_changed]} {
    error "eco: the repairs added, resized or removed the spare cells $spares_changed"
}

# Keep the routed design as it is when nothing changed
if {$changes == 0} {
    puts "eco: nothing to change"
    if {[llength $repairs] > 0} {
        filler_placement $::env(FILL_CELLS)
        global_connect
    }
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    puts "eco: done"
    exit
}

# Legalize the new and resized cells only
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_insts [$inst getName]] < 0} {
        dict set held [$inst getName] 1
    }
}
legalize_around $block $held

# Reroute the nets of the changed cells
set nets {}
foreach name $changed_insts {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [$net getName]
        }
    }
}
set rerouted [destroy_wires $block $nets]
drop_route_markers
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "eco: $changes cell changes, $rerouted wires removed for rerouting"
set spare_access [expr {[info exists ::env(WGC_SPARE_ACCESS)] && $::env(WGC_SPARE_ACCESS) eq "1"}]
if {$spare_access} {
    source [file join [file dirname [info script]] route_spare_keepouts.tcl]
}
route_and_fill eco $::env(REPORTS_DIR)/5_eco_drc.rpt
if {$spare_access} {
    source [file join [file dirname [info script]] route_spare_release.tcl]
}
read_routed_parasitics 6_1_fill
report_routed_timing eco after
report_tns -digits 3
puts "eco: [data_slew_pins $block $::env(WGC_ECO_SLEW_LIMIT) $slew_margin eco] data pins over the slew limit less $slew_margin% after the ECO"
set clock_drivers [slow_clock_drivers $block $clock_limit]
puts "eco: [dict size $clock_drivers] clock drivers over $clock_limit ns of slew after the ECO"
if {[dict size $clock_drivers] > 0} {
    error "eco: clock slew still over $clock_limit ns at [dict values $clock_drivers]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
