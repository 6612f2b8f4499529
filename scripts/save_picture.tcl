# Layout picture

# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/save_picture.tcl
# with DEF (the placed or routed layout) and PNG (the picture) in the environment.
source [file join [file dirname [info script]] read_layout.tcl]
read_layout save_picture PNG

# Show cells, macros, blockages and pins; leave out the grid and signal wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false

# Save the whole die
# The view needs a fit before the first picture, or save_image writes nothing.
gui::fit
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set png [file normalize $::env(PNG)]
file delete $png
set width 1600
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}
save_image -area $area -width $width $png
if {![file exists $png]} {
    puts "save_picture: no picture written to $png"
    exit 1
}
puts "save_picture: wrote $png"
exit
