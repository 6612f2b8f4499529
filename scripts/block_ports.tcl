# Port timing of the routed block at one corner

# Check the inputs
foreach name {ODB SPEF MODE CORNER GRADE_DIR BUDGETS OUT PDK_ROOT} {
    if {![info exists ::env($name)]} {
        puts "block_ports: FAIL $name is not set"
        exit 1
    }
}
foreach name {ODB SPEF BUDGETS} {
    if {![file exists $::env($name)]} {
        puts "block_ports: FAIL no file $::env($name)"
        exit 1
    }
}
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Time the block as its views were written: extracted wires, grade, no drivers
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix($corner).lib
source [file join [file dirname [info script]] memories.tcl]
foreach memory $memory_names {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_suffix($corner).lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
source scripts/read_mode.tcl
puts "block_ports: read $::env(ODB) with $::env(SPEF) in mode $::env(MODE) at the $corner corner"

# Find each clock's reference register, as the budgets count from it
set lines {}
set handle [open $::env(BUDGETS)]
foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] ne "clock"} {
        continue
    }
    foreach clock [get_clocks [lindex $line 1]] {
        set clock [get_name $clock]
        set reference [dict get [at_mean_arrival $clock] -reference_pin]
        set late [get_property $reference arrival_max_rise]
        set early [get_property $reference arrival_min_rise]
        lappend lines [format "clock %s %.4f %.4f %s" $clock $late $early [get_full_name $reference]]
        puts [format "block_ports: %s counts from %s, %.3f ns late and %.3f ns early" $clock [get_full_name $reference] $late $early]
    }
}
close $handle

# Record each port's launching and capturing clock and its worst slack
# An input without a clock, such as a reset that is bounded by a maximum delay, launches nothing ("-").
proc clock_name {path side} {
    set clock [get_property $path $side]
    expr {$clock eq "" ? "-" : [get_name $clock]}
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] ne ""} {
            dict set clock_ports [get_full_name $source] [get_name $clock]
            lappend lines "source [get_name $clock] [get_full_name $source]"
        }
    }
}
set counts {}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[dict exists $clock_ports $name] || $direction ni {input output inout}} {
        continue
    }
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {$direction eq "input"} {
        set path [lindex [find_timing_paths -from $port -path_delay max] 0]
    } else {
        set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    }
    if {$path eq ""} {
        set kind untimed
        set launch -
        set capture -
    } else {
        set launch [clock_name $path startpoint_clock]
        set capture [clock_name $path endpoint_clock]
        set kind [expr {$launch eq "-" || $capture eq "-" ? "bounded" : "clocked"}]
    }
    lappend lines "port $name $direction $kind $launch $capture $setup $hold"
    dict incr counts "$kind $launch to $capture"
}
set handle [open $::env(OUT) w]
puts $handle [join $lines "\n"]
close $handle
dict for {group count} $counts {
    puts "block_ports: $count ports $group"
}
puts "block_ports: wrote $::env(OUT)"
