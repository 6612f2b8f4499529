# Power of the finished layout

proc fail {message} {
    puts "power_report: FAIL $message"
    exit 1
}

# Check the inputs
foreach name {DEF SPEF SDC ACTIVITY OUT PDK_ROOT FLOW_HOME GRADE_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set (DEF, SPEF and SDC name the layout, its parasitics and the mode, ACTIVITY the pin activity, OUT the folder for the tables)"
    }
}
foreach name {DEF SPEF SDC ACTIVITY} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        fail "no file $::env($name) ($name)"
    }
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
file mkdir $::env(OUT)

# Read the typical corner, as sign-off's power check does
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
source [file join [file dirname [info script]] memories.tcl]
foreach memory $memory_names {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
    read_liberty $kit/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
puts "power_report: read $::env(DEF) at the typical corner"

# Annotate the extracted parasitics
read_spef $::env(SPEF)
puts "power_report: parasitics from $::env(SPEF)"

# Read the mode's drivers, loads and constants
# The clocks are deleted after the constraints are read, because with them the timer runs the register
# clock's network at three quarters of the core clock's rate, where the divider passes every other pulse.
set ::clock_tree_built 1
set ::SIGNOFF_CORNER typ
read_sdc $::env(SDC)
delete_generated_clock -all
delete_clock -all
puts "power_report: read $::env(SDC) and deleted its clocks, so that the measured activity holds on the clock network"

# Read the pin activity
# Each line gives a pin or port, its transitions per second and its duty. The file closes with the
# loops that apply it, which mark its end, so a file without them has been cut short.
set handle [open $::env(ACTIVITY)]
set number 0
set closed 0
while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^set "::so::activity\((.+)\)" \{([^ {}]+) ([^ {}]+)\}$} $line -> name density duty]} {
        if {![string is double -strict $density] || $density < 0 || ![string is double -strict $duty] || $duty < 0 || $duty > 1} {
            close $handle
            fail "$::env(ACTIVITY) line $number has no valid rate and duty: $line"
        }
        set activity([subst -nocommands -novariables $name]) [list $density $duty]
    } elseif {[string match "foreach *" $line]} {
        set closed 1
        break
    } elseif {[string trim $line] ne ""} {
        close $handle
        fail "$::env(ACTIVITY) line $number cannot be parsed: [string range $line 0 120]"
    }
}
close $handle
if {!$closed} {
    fail "$::env(ACTIVITY) ends at line $number without the loops that close it, so it was cut short"
}
if {[array size activity] == 0} {
    fail "$::env(ACTIVITY) gives no activity"
}
puts "power_report: read [array size activity] pin activities from $::env(ACTIVITY)"

# Give each connected pin and input port its measured activity
# Pins of one rate and duty are set together, and the timer takes the rate per nanosecond.
proc activity_name {object} {
    string map {\\ {} / .} [get_full_name $object]
}
set pin_groups {}
set missing {}
set used 0
foreach pin [get_pins -hierarchical *] {
    set name [activity_name $pin]
    if {[info exists activity($name)]} {
        dict lappend pin_groups $activity($name) $pin
        incr used
    } elseif {[$pin net] ne "NULL"} {
        lappend missing $name
    }
}
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output bidirect}} {
        continue
    }
    set name [activity_name $port]
    if {![info exists activity($name)]} {
        lappend missing $name
        continue
    }
    incr used
    if {[get_property $port direction] eq "input"} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
if {[llength $missing] > 0} {
    fail "[llength $missing] connected pins and ports have no activity in $::env(ACTIVITY), first [lrange $missing 0 4]"
}
dict for {values pins} $pin_groups {
    lassign $values density duty
    set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
}
puts "power_report: set the activity of $used pins and ports, [expr {[array size activity] - $used}] entries of the file name nothing in the layout"

# Walk the clock network from the root port
# Buffers, inverters and the CLK pins of clock gates pass the clock on, and every other pin is a sink.
proc clock_kind {master} {
    set name [$master getName]
    if {![dict exists $::clock_kinds $name]} {
        set lib_cell [lindex [get_lib_cells -quiet $name] 0]
        set kind sink
        if {$lib_cell ne {} && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
            set kind buffer
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            set kind gate
        }
        dict set ::clock_kinds $name $kind
    }
    return [dict get $::clock_kinds $name]
}
set clock_kinds {}
set root [$block findBTerm clk_core]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
    fail "no clk_core port with a net in $::env(DEF)"
}
set queue [list [$root getNet]]
set seen {}
set tree {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [clock_kind [$inst getMaster]]
        if {$kind eq "sink" || ($kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK")} {
            continue
        }
        dict set tree [string map {\\ {}} [$inst getName]] $kind
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts "power_report: [dict size $tree] clock tree cells on [dict size $seen] clock nets"

# Sort the instances
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getType] ne "BLOCK" && ![dict exists $tree $name]} {
        dict set flops $name $cell
    }
}
proc instance_kind {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {[dict exists $::tree $name]} {
        return [expr {[dict get $::tree $name] eq "gate" ? "clock_gate" : "clock_buffer"}]
    }
    if {[$master getType] eq "BLOCK"} {
        return memory
    }
    if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
        return physical
    }
    if {[dict exists $::flops $name]} {
        return flip_flop
    }
    return logic
}

# Take each instance's power
set scene [sta::cmd_scene]
set table [open $::env(OUT)/instances.tsv w]
puts $table [join {instance master kind internal_w switching_w leakage_w clock_pin_w} \t]
set powers {}
set total 0.0
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [string map {\\ {}} [$inst getName]]
    lassign [sta::instance_power $cell $scene] internal switching leakage
    dict set powers $name [list [[$inst getMaster] getName] [instance_kind $inst] $internal $switching $leakage]
    set total [expr {$total + $internal + $switching + $leakage}]
}
puts [format "power_report: %d instances, %.3f mW in all" [dict size $powers] [expr {$total * 1e3}]]

# Write the tool's own total beside the table
report_power -digits 6 -format json > $::env(OUT)/design_power.json

# Write each pin's rate, duty and slew
set pin_table [open $::env(OUT)/pins.tsv w]
puts $pin_table [join {instance pin rate_per_s duty slew_rise_ns slew_fall_ns} \t]
set written 0
foreach pin [get_pins -hierarchical *] {
    set name [activity_name $pin]
    if {![info exists activity($name)]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign $activity($name) density duty
    puts $pin_table [join [list [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $density $duty \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
    incr written
}
close $pin_table
puts "power_report: wrote the rate, duty and slew of $written pins"

# Take the flip-flops' clock-pin share
# With every other pin of the flip-flops held still at its measured duty, a flip-flop's internal power is
# what its clock pin's own Liberty groups draw, at the clock pin's slew and rate.
set still_groups {}
dict for {name cell} $flops {
    foreach pin [get_pins -of_objects $cell] {
        set pin_name [activity_name $pin]
        if {![info exists activity($pin_name)] || [get_property $pin is_register_clock]} {
            continue
        }
        if {[get_property $pin direction] in {input output}} {
            dict lappend still_groups [lindex $activity($pin_name) 1] $pin
        }
    }
}
dict for {duty pins} $still_groups {
    set_power_activity -pins $pins -density 0 -duty $duty
}
set clock_pin {}
set clock_pin_total 0.0
dict for {name cell} $flops {
    set internal [lindex [sta::instance_power $cell $scene] 0]
    dict set clock_pin $name $internal
    set clock_pin_total [expr {$clock_pin_total + $internal}]
}
puts [format "power_report: %d flip-flops draw %.3f mW at their clock pins" [dict size $flops] [expr {$clock_pin_total * 1e3}]]

# Write the instance table
dict for {name values} $powers {
    lassign $values master kind internal switching leakage
    set share 0.0
    if {[dict exists $clock_pin $name]} {
        set share [dict get $clock_pin $name]
    }
    puts $table [join [list $name $master $kind $internal $switching $leakage $share] \t]
}
close $table

# Name the inputs for the report
set table [open $::env(OUT)/inputs.tsv w]
foreach {label path} [list layout $::env(DEF) parasitics $::env(SPEF) constraints $::env(SDC) activity $::env(ACTIVITY)] {
    puts $table "$label\t$path"
}
close $table

# Write each signal net's drivers and loads
set table [open $::env(OUT)/nets.tsv w]
puts $table [join {net drivers loads} \t]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {[$iterm isOutputSignal]} {
            lappend drivers $name
        } elseif {[$iterm isInputSignal]} {
            lappend loads $name
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers port:[$bterm getName]
        } else {
            lappend loads port:[$bterm getName]
        }
    }
    puts $table [join [list [string map {\\ {}} [$net getName]] [join $drivers " "] [join $loads " "]] \t]
}
close $table
puts "power_report: wrote $::env(OUT)/instances.tsv, $::env(OUT)/pins.tsv and $::env(OUT)/nets.tsv"
