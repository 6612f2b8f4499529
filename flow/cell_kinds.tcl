# Cell kinds

# Sort a master into tie_low, tie_high, buffer, inverter, clock_gate, scan_flop, flop or other,
# by its Liberty view
proc cell_kind {master} {
    set name [$master getName]
    if {[dict exists $::cell_kinds $name]} {
        return [dict get $::cell_kinds $name]
    }
    set kind other
    set lib_cell [lindex [get_lib_cells -quiet $name] 0]
    set function {}
    set clocked 0
    foreach pin [get_lib_pins -quiet $name/*] {
        if {[get_property $pin direction] eq "output"} {
            set function [$pin function]
        }
        if {[get_property $pin is_register_clock]} {
            set clocked 1
        }
    }
    if {$function eq "0"} {
        set kind tie_low
    } elseif {$function eq "1"} {
        set kind tie_high
    } elseif {$lib_cell ne {} && [get_property $lib_cell is_buffer]} {
        set kind buffer
    } elseif {$lib_cell ne {} && [get_property $lib_cell is_inverter]} {
        set kind inverter
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        set kind clock_gate
    } elseif {$clocked && [$master getType] eq "CORE" && [$master findMTerm SCD] ne "NULL"} {
        set kind scan_flop
    } elseif {$clocked && [$master getType] eq "CORE"} {
        set kind flop
    }
    dict set ::cell_kinds $name $kind
    return $kind
}
set ::cell_kinds {}
