# Outline of wgc

# Add up the cell and macro area of the netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# Size the L so that cells and macros fill 52% of its core
# The core is the whole die, so the stacks can stand flush with its edges. With W = 1.5 H and
# the notch taking 0.4 W by 0.45 H, the L holds 0.82 W H.
set utilization 0.52
set aspect 1.5
set notch_width_share 0.40
set notch_height_share 0.45
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_target / ($aspect * (1.0 - $notch_width_share * $notch_height_share)))}]

# Keep the die height of the level's given outline, for a drop-in of another level
if {[info exists ::env(WGC_DIE_HEIGHT)] && $::env(WGC_DIE_HEIGHT) ne ""} {
    set height $::env(WGC_DIE_HEIGHT)
}

# Snap the outline to whole rows and sites
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row [ord::dbu_to_microns [$site getHeight]]
set height [expr {ceil($height / $row) * $row}]
set width [expr {ceil($aspect * $height / $site_width) * $site_width}]
set notch_x [expr {$width - round($notch_width_share * $width / $site_width) * $site_width}]
set notch_y [expr {$height - round($notch_height_share * $height / $row) * $row}]
set core_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um, inner corner at (%.2f, %.2f)" \
    $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] $notch_x $notch_y]
puts [format "floorplan: L core %.0f um2, utilization %.3f" $core_area [expr {($cell_area + $macro_area) / $core_area}]]

# Hand the polygon to the flow's initialize_floorplan, as die and core
set ::env(DIE_AREA) [format "0 0 %.2f 0 %.2f %.2f %.2f %.2f %.2f %.2f 0 %.2f" \
    $width $width $notch_y $notch_x $notch_y $notch_x $height $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
