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
puts [format "change_picture: %d added cells within %.1f x %.1f um, from (%.1f, %.1f)" [llength $boxes] \
    [ord::dbu_to_microns [expr {$x_max - $x_min}]] [ord::dbu_to_microns [expr {$y_max - $y_min}]] \
    [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min]]

# Draw the box that holds nine tenths of them, so that a few far buffers do not shrink the picture
proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set xs [lmap box $boxes {$box xMin}]
set ys [lmap box $boxes {$box yMin}]
set margin [ord::microns_to_dbu 20]
set x_low [expr {[percentile $xs 0.05] - $margin}]
set x_high [expr {[percentile $xs 0.95] + $margin}]
set y_low [expr {[percentile $ys 0.05] - $margin}]
set y_high [expr {[percentile $ys 0.95] + $margin}]
set inside 0
foreach box $boxes {
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
        incr inside
    }
}
set area [lmap value [list $x_low $y_low $x_high $y_high] {ord::dbu_to_microns $value}]
puts [format "change_picture: the picture shows %.1f to %.1f um by %.1f to %.1f um, with %d of the %d added cells" \
    {*}[lmap i {0 2 1 3} {lindex $area $i}] $inside [llength $boxes]]

# Show the cells without wires, with the added cells highlighted
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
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
