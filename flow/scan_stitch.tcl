# Scan chain stitching

set ::scan_chain_count 8
set ::scan_balance_limit 4
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] cell_kinds.tcl]

# Find the output pin driving a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# List the input pins on a net
proc net_inputs {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Find the first input pin of a cell
proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Trace a net back through buffers to its source
# The result is {port NAME}, {tie_low INST}, {tie_high INST}, {cell ITERM} or {none}.
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind in {tie_low tie_high}} {
            return [list $kind $inst]
        }
        if {$kind ne "buffer"} {
            return [list cell $driver]
        }
        set net [[input_pin $inst] getNet]
    }
    return none
}

# Collect the signal loads of a net, looking through buffers
proc net_loads {net} {
    set loads {}
    foreach iterm [net_inputs $net] {
        set inst [$iterm getInst]
        if {[cell_kind [$inst getMaster]] eq "buffer"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[net_loads [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Name the clock domain of a flip-flop
# Buffers, inverters and enable gates stay in their clock's domain. A gate held open by
# scan_mode is the divider, so its output is a clock of its own.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[dict exists $::scan_domains $net]} {
            return [dict get $::scan_domains $net]
        }
        set source [net_source $net]
        if {[lindex $source 0] ne "cell"} {
            return [lrange $source 0 1]
        }
        set driver [lindex $source 1]
        set gate [$driver getInst]
        set kind [cell_kind [$gate getMaster]]
        if {$kind eq "clock_gate"} {
            set enable [net_source [[$gate findITerm SCE] getNet]]
            if {$enable eq {port scan_mode}} {
                dict set ::scan_domains $net [list gate [$gate getName]]
                return [list gate [$gate getName]]
            }
            set net [[$gate findITerm CLK] getNet]
        } elseif {$kind eq "inverter"} {
            set net [[input_pin $gate] getNet]
        } else {
            return [list cell [$gate getName]]
        }
    }
    return none
}
set ::scan_domains {}

# Collect the scan flip-flops
set flops {}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "scan_flop"} {
        if {![$inst isPlaced]} {
            error "scan_stitch: [$inst getName] is not placed; run this after global placement"
        }
        lappend flops $inst
    }
}
puts "scan_stitch: [llength $flops] scan flip-flops"

# Find synchronizer first stages and the stage behind each
# A first stage takes a constant 1 under an asynchronous reset, or the output of a flip-flop on another clock.
set first_stages {}
set followers {}
foreach inst $flops {
    set data [net_source [[$inst findITerm D] getNet]]
    set reset [net_source [[$inst findITerm RESET_B] getNet]]
    set first 0
    if {[lindex $data 0] eq "tie_high" && [lindex $reset 0] ni {tie_high tie_low}} {
        set first 1
    } elseif {[lindex $data 0] eq "cell"} {
        set source [[lindex $data 1] getInst]
        if {[cell_kind [$source getMaster]] in {flop scan_flop}
            && [clock_domain $source] ne [clock_domain $inst]} {
            set first 1
        }
    }
    if {!$first} {
        continue
    }
    set next NULL
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL"} {
        set loads {}
        foreach load [net_loads $q_net] {
            if {[[$load getMTerm] getName] ne "SCD"} {
                lappend loads $load
            }
        }
        if {[llength $loads] == 1} {
            set load [lindex $loads 0]
            set candidate [$load getInst]
            if {[[$load getMTerm] getName] eq "D"
                && [cell_kind [$candidate getMaster]] eq "scan_flop"
                && [clock_domain $candidate] eq [clock_domain $inst]} {
                set next $candidate
            }
        }
    }
    dict set first_stages [$inst getName] $next
    if {$next ne "NULL"} {
        dict set followers [$next getName] [$inst getName]
    }
    puts "scan_stitch: synchronizer first stage [$inst getName] ([clock_domain $inst]), then [expr {$next eq {NULL} ? {no second stage} : [$next getName]}]"
}

# Group each first stage with its second stage
# The second stage then follows in the chain, so no chain ends on a first stage and the first
# stage's output reaches only its own second stage.
set units {}
foreach inst $flops {
    if {[dict exists $followers [$inst getName]]} {
        continue
    }
    set members [list $inst]
    set current $inst
    while {[dict exists $first_stages [$current getName]]
           && [dict get $first_stages [$current getName]] ne "NULL"} {
        set current [dict get $first_stages [$current getName]]
        lappend members $current
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $members]
}

# Cut the die into bands of equal flip-flop count, from south to north
set total [llength $flops]
set bands {}
set band {}
set count 0
set band_index 0
foreach unit [lsort -integer -index 1 [lsort -integer -index 0 $units]] {
    lappend band $unit
    incr count [llength [lindex $unit 2]]
    if {$band_index < $::scan_chain_count - 1
        && $count >= round(double($total) * ($band_index + 1) / $::scan_chain_count)} {
        lappend bands $band
        set band {}
        incr band_index
    }
}
lappend bands $band

# Name the clock branch of a flip-flop: the clock gate that drives its clock pin, or the root
proc clock_branch {inst} {
    set source [net_source [[$inst findITerm CLK] getNet]]
    if {[lindex $source 0] eq "cell"} {
        set gate [[lindex $source 1] getInst]
        if {[cell_kind [$gate getMaster]] eq "clock_gate"} {
            return [$gate getName]
        }
    }
    return root
}

# Move each gated branch's units up to the branch's first unit, keeping their order otherwise
proc branch_order {units} {
    set first {}
    set keyed {}
    set index 0
    foreach unit $units {
        set branch [clock_branch [lindex $unit 2 0]]
        if {$branch eq "root"} {
            set key $index
        } else {
            if {![dict exists $first $branch]} {
                dict set first $branch $index
            }
            set key [dict get $first $branch]
        }
        lappend keyed [list $key $index $unit]
        incr index
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Order each band as a serpentine of an even number of strips
# With an even count, every chain starts and ends at the west edge, where its ports are.
set chains {}
foreach band $bands {
    set xs [lmap unit $band {lindex $unit 0}]
    set ys [lmap unit $band {lindex $unit 1}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
    set strip_height [expr {sqrt(2.0 * $width * $height / [llength $band])}]
    set strips [expr {max(2, 2 * int(round($height / (2.0 * $strip_height))))}]
    set keyed {}
    foreach unit $band {
        lassign $unit x y
        set strip [expr {min($strips - 1, int(double($y - $y_min) / $height * $strips))}]
        set key [expr {$strip % 2 == 0 ? $x - $x_min : $width - ($x - $x_min)}]
        lappend keyed [list $strip $key $unit]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    # Gather each clock gate's flip-flops where the chain first meets them, where the level asks for it
    # A link between two gated branches is a hold path across their skew, so the chain crosses from one
    # branch to another as seldom as its serpentine allows.
    if {[info exists ::env(WGC_SCAN_BY_BRANCH)] && $::env(WGC_SCAN_BY_BRANCH) eq "1"} {
        set ordered [branch_order $ordered]
    }
    set members {}
    foreach unit $ordered {
        lappend members {*}[lindex $unit 2]
    }

    # Keep a lone first stage off the chain end
    set last [lindex $members end]
    if {[dict exists $first_stages [$last getName]] && [llength $members] > 1} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend chains $members
}

# Find a port's net, creating it if the port has none
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Take an input port's net past its port buffer, if it has one
proc input_net {block name} {
    set net [port_net $block $name]
    set loads [net_inputs $net]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[cell_kind [$inst getMaster]] eq "buffer"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    return [$output getNet]
                }
            }
        }
    }
    return $net
}

# Remove buffers and ties left driving nothing
proc sweep_net {net} {
    while {$net ne "NULL"} {
        set loads [net_inputs $net]
        if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
            return
        }
        set driver [net_driver $net]
        set next NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set kind [cell_kind [$inst getMaster]]
            if {$kind ni {buffer tie_low tie_high}} {
                return
            }
            if {$kind eq "buffer"} {
                set next [[input_pin $inst] getNet]
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Pick the smallest usable buffer
proc smallest_buffer {db} {
    set best {}
    foreach lib_cell [get_lib_cells -quiet */*] {
        if {![get_property $lib_cell is_buffer] || [get_property $lib_cell dont_use]} {
            continue
        }
        set master [$db findMaster [get_name $lib_cell]]
        if {$master eq "NULL"} {
            continue
        }
        if {$best eq {} || [get_property $lib_cell area] < [lindex $best 1]} {
            set best [list $master [get_property $lib_cell area]]
        }
    }
    return [lindex $best 0]
}

# Match the bands to the port pairs by height on the west edge
proc port_y {block name} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set box [$bpin getBBox]
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return {}
}
set port_order {}
for {set i 0} {$i < $::scan_chain_count} {incr i} {
    set y_in [port_y $block "scan_in\[$i\]"]
    set y_out [port_y $block "scan_out\[$i\]"]
    if {$y_in eq {} || $y_out eq {}} {
        set port_order {}
        puts "scan_stitch: scan ports are not placed, so chain i takes band i"
        break
    }
    lappend port_order [list $i [expr {($y_in + $y_out) / 2}]]
}
if {$port_order ne {}} {
    set port_order [lmap item [lsort -integer -index 1 $port_order] {lindex $item 0}]
} else {
    for {set i 0} {$i < $::scan_chain_count} {incr i} {
        lappend port_order $i
    }
}

# Drive every scan enable from scan_en
# repair_design buffers the net afterwards.
set scan_enable [input_net $block scan_en]
set old_enables {}
foreach inst $flops {
    set pin [$inst findITerm SCE]
    if {[$pin getNet] ne "NULL"} {
        lappend old_enables [$pin getNet]
        $pin disconnect
    }
    $pin connect $scan_enable
}

# Open the inferred clock gates in shift
# Gates whose test enable is already driven (the divider gate, on scan_mode) keep it.
set gates 0
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "clock_gate"} {
        continue
    }
    set pin [$inst findITerm SCE]
    set source [net_source [$pin getNet]]
    if {[lindex $source 0] eq "tie_low"} {
        lappend old_enables [$pin getNet]
        $pin disconnect
        $pin connect $scan_enable
        incr gates
    } else {
        puts "scan_stitch: clock gate [$inst getName] keeps its test enable ([lindex $source 0] [expr {[lindex $source 0] eq {port} ? [lindex $source 1] : {}}])"
    }
}
puts "scan_stitch: $gates clock gates opened by scan_en"
foreach net [lsort -unique $old_enables] {
    sweep_net $net
}

# Gate each chain's output with scan_mode
# Outside scan mode scan_out then reads 0, whatever the last flip-flop of its chain holds; many
# of those flip-flops have no reset. The gate stands where the port's buffer stands, at the
# scan ports on the west edge, and one buffer there takes scan_mode to all eight gates.
set ::gate_master [$db findMaster sg13g2_and2_1]
if {$::gate_master eq "NULL"} {
    error "scan_stitch: the library has no sg13g2_and2_1 for the scan-out gates"
}
set ::gate_enable [odb::dbNet_create $block scan_out_enable]
set enable_buffer [odb::dbInst_create $block [smallest_buffer $db] scan_out_enable_buffer]
[input_pin $enable_buffer] connect [port_net $block scan_mode]
foreach output [$enable_buffer getITerms] {
    if {[$output isOutputSignal]} {
        $output connect $::gate_enable
    }
}
set ::gate_locations {}

# Put a gate between a chain's last output and the net toward its port, and return the gate's output
proc scan_out_gate {block port data location} {
    set gate [odb::dbInst_create $block $::gate_master "scan_out_gate$port"]
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $::gate_enable
    set gated [odb::dbNet_create $block "scan_out_gated$port"]
    [$gate findITerm X] connect $gated
    lappend ::gate_locations $location
    return $gated
}

# Stitch each chain
set chain_file [file join [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}] scan_chains.txt]
set handle [open $chain_file w]
puts $handle "# chain position instance"
set lengths {}
foreach members $chains port $port_order {
    set previous [input_net $block "scan_in\[$port\]"]
    # Give the input port its own buffer, as every switching port needs one
    if {$previous eq [port_net $block "scan_in\[$port\]"]} {
        set buffer [odb::dbInst_create $block [smallest_buffer $db] "scan_in_buffer$port"]
        $buffer setLocation {*}[[lindex $members 0] getLocation]
        $buffer setPlacementStatus PLACED
        [input_pin $buffer] connect $previous
        set previous [odb::dbNet_create $block "scan_in_buffered$port"]
        foreach output [$buffer getITerms] {
            if {[$output isOutputSignal]} {
                $output connect $previous
            }
        }
    }
    set position 0
    set wire 0
    set last_location {}
    foreach inst $members {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set q_pin [$inst findITerm Q]
        if {[$q_pin getNet] eq "NULL"} {
            $q_pin connect [odb::dbNet_create $block "scan_chain${port}_$position"]
        }
        set previous [$q_pin getNet]
        set location [$inst getLocation]
        if {$last_location ne {}} {
            set wire [expr {$wire + abs([lindex $location 0] - [lindex $last_location 0])
                            + abs([lindex $location 1] - [lindex $last_location 1])}]
        }
        set last_location $location
        puts $handle "$port $position [$inst getName]"
        incr position
    }

    # Hand the last output to scan_out through its gate and its buffer
    set out_net [port_net $block "scan_out\[$port\]"]
    set driver [net_driver $out_net]
    if {$driver ne "NULL" && [cell_kind [[$driver getInst] getMaster]] eq "buffer"} {
        set pin [input_pin [$driver getInst]]
        set old [$pin getNet]
        $pin disconnect
        $pin connect [scan_out_gate $block $port $previous [[$driver getInst] getLocation]]
        sweep_net $old
    } else {
        if {$driver ne "NULL"} {
            set old_driver [$driver getInst]
            $driver disconnect
            if {[cell_kind [$old_driver getMaster]] in {tie_low tie_high}} {
                odb::dbInst_destroy $old_driver
            }
        }
        set buffer [odb::dbInst_create $block [smallest_buffer $db] "scan_out_buffer$port"]
        $buffer setLocation {*}$last_location
        $buffer setPlacementStatus PLACED
        [input_pin $buffer] connect [scan_out_gate $block $port $previous $last_location]
        foreach output [$buffer getITerms] {
            if {[$output isOutputSignal]} {
                $output connect $out_net
            }
        }
    }
    lappend lengths [llength $members]
    puts [format "scan_stitch: chain %d, %d flip-flops, %s to %s, %.0f um of hops" $port [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName] [expr {double($wire) / $dbu}]]
}
close $handle
puts "scan_stitch: wrote $chain_file"

# Put the enable buffer amid its gates
set xs [lmap location $::gate_locations {lindex $location 0}]
set ys [lmap location $::gate_locations {lindex $location 1}]
$enable_buffer setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
$enable_buffer setPlacementStatus PLACED
puts "scan_stitch: [llength $::gate_locations] scan-out gates on scan_mode"

# Connect the supplies of the buffers added here
global_connect

# Check the balance
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "scan_stitch: chain lengths $lengths, spread $spread"
if {$spread > $::scan_balance_limit} {
    error "scan_stitch: chain lengths differ by $spread, more than $::scan_balance_limit"
}
