# Picture of a functional change

# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/change_picture.tcl, with DEF (the
# changed layout), CELLS (a file of the added cells' names, one a line) and PNG in the environment.
source [file join [file dirname [info script]] read_layout.tcl]
read_layout change_picture {CELLS PNG}
set block [ord::get_db_block]

# Find the added cells and the box around them
set handle [open $::env(CELLS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set boxes {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "change_picture: FAIL no cell $name in the layout"
        exit 1
    }
    lappend boxes [$inst getBBox]
}
if {[llength $boxes] == 0} {
    puts "change_picture: FAIL no added cells listed"
    exit 1
}
set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin [ord::microns_to_dbu 20]
set area [list [ord::dbu_to_microns [expr {$x_min - $margin}]] [ord::dbu_to_microns [expr {$y_min - $margin}]] \
    [ord::dbu_to_microns [expr {$x_max + $margin}]] [ord::dbu_to_microns [expr {$y_max + $margin}]]]
puts [format "change_picture: %d added cells within %.1f x %.1f um, from (%.1f, %.1f)" [llength $boxes] \
    [ord::dbu_to_microns [expr {$x_max - $x_min}]] [ord::dbu_to_microns [expr {$y_max - $y_min}]] \
    [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min]]

# Show the cells and signal wires, with the added cells highlighted
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach name $names {
    gui::highlight_inst $name 0
}

# Save the box around the change
gui::fit
set png [file normalize $::env(PNG)]
file delete $png
save_image -area $area -width 1000 $png
if {![file exists $png]} {
    puts "change_picture: no picture written to $png"
    exit 1
}
puts "change_picture: wrote $png"
exit
