# Scan chain check

set chain_count 8
set balance_limit 4
set fanout_limit 8
set failures 0

proc fail {message} {
    puts "check_scan: FAIL $message"
    incr ::failures
}

# Read the layout with the kit's views
foreach name {DEF PDK_ROOT} {
    if {![info exists ::env($name)]} {
        puts "check_scan: FAIL $name is not set (DEF names the layout, CHAINS the optional chain file)"
        exit 1
    }
}
# The flow's copy of the technology LEF carries the via rules that its DEF names.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
if {[info exists ::env(FLOW_HOME)]} {
    set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
}
read_lef $tech_lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_{512,1024}x{64,16}_c2_bm_bist.lef] {
    read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_def $::env(DEF)
set block [ord::get_db_block]
puts "check_scan: read $::env(DEF)"

# Sort a master by its Liberty view
proc cell_kind {master} {
    set name [$master getName]
    if {[dict exists $::kinds $name]} {
        return [dict get $::kinds $name]
    }
    set lib_cell [lindex [get_lib_cells -quiet $name] 0]
    set function {}
    set clocked 0
    set inputs {}
    foreach pin [get_lib_pins -quiet $name/*] {
        if {[get_property $pin direction] eq "output"} {
            set function [$pin function]
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs [get_name $pin]
        }
        if {[get_property $pin is_register_clock]} {
            set clocked 1
        }
    }
    set kind other

    # Delay cells count as buffers, since hold repair puts them into the chains
    if {$function in {0 1}} {
        set kind tie$function
    } elseif {($lib_cell ne {} && [get_property $lib_cell is_buffer])
              || ([llength [lsort -unique $inputs]] == 1 && $function eq [lindex $inputs 0])} {
        set kind buffer
    } elseif {$lib_cell ne {} && [get_property $lib_cell is_inverter]} {
        set kind inverter
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        set kind gate
    } elseif {$clocked && [$master getType] eq "CORE" && [$master findMTerm SCD] ne "NULL"} {
        set kind scan_flop
    } elseif {$clocked && [$master getType] eq "CORE"} {
        set kind flop
    }
    dict set ::kinds $name $kind
    return $kind
}
set kinds {}

# Find a net's driver, looking back through buffers
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[cell_kind [$inst getMaster]] ne "buffer"} {
            return [list [cell_kind [$inst getMaster]] $inst]
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return none
}

# Count the inversions from scan_mode to a net through buffers and inverters, or -1 if it does not come from scan_mode
# Timing repair can replace a buffer with a pair of inverters.
proc scan_mode_parity {net} {
    set parity 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {[$bterm getName] eq "scan_mode" ? $parity : -1}]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return -1
        }
        set inst [$driver getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind ni {buffer inverter}} {
            return -1
        }
        set parity [expr {($parity + ($kind eq "inverter")) % 2}]
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return -1
}

# Tell whether a pin is the data input of a scan-out gate: a two-input AND whose other input
# comes from scan_mode, uninverted
proc scan_out_gate_input {iterm} {
    set inst [$iterm getInst]
    if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && $other ne $iterm && [$other getNet] ne "NULL"} {
            set parity [scan_mode_parity [$other getNet]]
            if {$parity == 1} {
                fail "scan-out gate [$inst getName] takes scan_mode inverted"
            }
            return [expr {$parity == 0}]
        }
    }
    return 0
}

# Collect a net's loads, looking forward through buffers, inverters and scan-out gates
# Each load carries the number of inversions on its way, since repair can put inverter pairs into a chain,
# and the number of scan-out gates.
proc loads_of {net {parity 0} {gates 0}} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName] $parity $gates]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        set gate [scan_out_gate_input $iterm]
        if {$kind in {buffer inverter} || $gate} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[loads_of [$output getNet] [expr {($parity + ($kind eq "inverter")) % 2}] \
                        [expr {$gates + $gate}]]
                }
            }
        } else {
            lappend loads [list pin $iterm $parity $gates]
        }
    }
    return $loads
}

# Name a flip-flop's clock domain by the first divider gate or port behind it
proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set source [source_of $net]
        if {[lindex $source 0] in {gate inverter}} {
            set cell [lindex $source 1]
            if {[lindex $source 0] eq "gate" && [source_of [[$cell findITerm SCE] getNet]] eq {port scan_mode}} {
                return [$cell getName]
            }
            set net [[$cell findITerm [expr {[lindex $source 0] eq "gate" ? "CLK" : "A"}]] getNet]
        } else {
            return [lrange $source 0 1]
        }
    }
}

# Count the flip-flops
set flops {}
foreach inst [$block getInsts] {
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "scan_flop"} {
        dict set flops [$inst getName] $inst
    } elseif {$kind eq "flop"} {
        fail "[$inst getName] ([[$inst getMaster] getName]) is not a scan flip-flop"
    }
}
puts "check_scan: [dict size $flops] scan flip-flops"

# Trace each chain from scan_in to scan_out
set on_chain {}
set lengths {}
set ends {}
set traced {}
for {set i 0} {$i < $chain_count} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$i\] is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set members {}
    set last {}
    while 1 {
        set scan_loads {}
        set reached_out 0
        foreach load [loads_of $net] {
            lassign $load type object parity gates
            set scan_load [expr {$type eq "port" ? [string match scan_out* $object] : [[$object getMTerm] getName] eq "SCD"}]
            if {$parity && $scan_load} {
                fail "chain $i is inverted after [llength $members] flip-flops"
            }
            if {$parity} {
                continue
            }
            if {$type eq "port"} {
                if {$object eq "scan_out\[$i\]"} {
                    set reached_out 1
                    # Outside scan mode the port reads 0 only behind a scan-out gate
                    if {$gates != 1} {
                        fail "chain $i reaches scan_out\[$i\] through $gates scan-out gates, not one"
                    }
                } elseif {[string match scan_out* $object]} {
                    fail "chain $i reaches $object"
                }
            } elseif {[[$object getMTerm] getName] eq "SCD"} {
                lappend scan_loads [$object getInst]
            }
        }
        if {$reached_out} {
            break
        }
        if {[llength $scan_loads] != 1} {
            fail "chain $i breaks after [llength $members] flip-flops ([llength $scan_loads] scan inputs on the next net)"
            break
        }
        set inst [lindex $scan_loads 0]
        if {[dict exists $on_chain [$inst getName]]} {
            fail "[$inst getName] is on two chains or a loop"
            break
        }
        dict set on_chain [$inst getName] $i
        lappend members [$inst getName]
        set last $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $i stops at [$inst getName], whose Q is unconnected"
            break
        }
    }
    lappend lengths [llength $members]
    dict set traced $i $members
    if {$last ne {}} {
        lappend ends $last
    }
    puts "check_scan: chain $i, [llength $members] flip-flops"
}

# Every flip-flop is on a chain
set missing [expr {[dict size $flops] - [dict size $on_chain]}]
if {$missing > 0} {
    fail "$missing scan flip-flops are on no chain"
}

# Chains are balanced
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "check_scan: chain lengths $lengths, spread $spread (limit $balance_limit)"
if {$spread > $balance_limit} {
    fail "chain lengths differ by $spread"
}

# No chain ends on a synchronizer first stage
# A first stage takes a constant 1 under a live reset, or a flip-flop of another clock.
foreach inst $ends {
    set data [source_of [[$inst findITerm D] getNet]]
    set reset [source_of [[$inst findITerm RESET_B] getNet]]
    set first 0
    if {[lindex $data 0] eq "tie1" && [lindex $reset 0] ni {tie0 tie1}} {
        set first 1
    } elseif {[lindex $data 0] in {flop scan_flop} && [domain_of [lindex $data 1]] ne [domain_of $inst]} {
        set first 1
    }
    if {$first} {
        fail "a chain ends on the synchronizer first stage [$inst getName]"
    }
}
puts "check_scan: [llength $ends] chain ends checked against synchronizer first stages"

# Compare with the chain file
if {[info exists ::env(CHAINS)]} {
    set handle [open $::env(CHAINS)]
    set listed {}
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq {}} {
            continue
        }
        lassign $line chain position name
        dict lappend listed $chain $name
    }
    close $handle
    dict for {chain members} $traced {
        set names [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
        if {[string map {\\ {}} $names] ne [string map {\\ {}} $members]} {
            fail "chain $chain differs from $::env(CHAINS)"
        }
    }
    puts "check_scan: chain order compared with $::env(CHAINS)"
}

# scan_en reaches every scan enable through a buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
set queue [list [list $enable_net 0 0]]
set reached {}
set buffers 0
set depth 0
set widest 0
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level parity
    set depth [expr {max($depth, $level)}]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind in {buffer inverter}} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$level + 1}] [expr {($parity + ($kind eq "inverter")) % 2}]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            if {$parity} {
                fail "scan_en reaches [$inst getName]/SCE inverted"
            }
            dict set reached [$inst getName] 1
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
puts "check_scan: scan_en tree of $buffers buffers, $depth levels, widest fanout $widest, [dict size $reached] scan enables"
if {$widest > $fanout_limit} {
    fail "a scan_en net drives $widest pins, more than $fanout_limit"
}
dict for {name inst} $flops {
    if {![dict exists $reached $name]} {
        fail "scan_en does not reach $name/SCE"
    }
}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "gate" || [dict exists $reached [$inst getName]]} {
        continue
    }
    if {[scan_mode_parity [[$inst findITerm SCE] getNet]] != 0} {
        fail "clock gate [$inst getName] is opened by neither scan_en nor scan_mode"
    }
}

# Report the result
if {$failures > 0} {
    puts "check_scan: FAIL, $failures problems"
    exit 1
}
puts "check_scan: PASS"
