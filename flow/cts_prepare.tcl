# Clock tree preparation

set block [ord::get_db_block]

# Create the trunk rule that the grade writes
# The rule is applied to the trunk nets once the tree is built.
if {[info exists ::env(GRADE_DIR)]} {
    set grade_dir $::env(GRADE_DIR)
} else {
    set grade_dir build/grade
}
if {![file exists $grade_dir/trunk_ndr.tcl]} {
    error "cts_prepare: no trunk rule in $grade_dir; build the grade first"
}
source $grade_dir/trunk_ndr.tcl

# Take the memory clock pins off the tree
# The tree builder would balance them with the flip-flops. They are hung on an early branch after the tree is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set lib_pin [lindex [get_lib_pins -quiet "*/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"] 0]
        if {$lib_pin ne {} && [get_property $lib_pin is_register_clock]} {
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
puts "cts_prepare: [llength $::macro_clock_pins] memory clock pins held off the tree"

# Add the tool's tree options, where a hook gives them
if {[info exists ::env(WGC_TOOL_PRE_CTS)] && $::env(WGC_TOOL_PRE_CTS) ne ""} {
    source $::env(WGC_TOOL_PRE_CTS)
}
