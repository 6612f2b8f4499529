# Row cutting of wgc

source [file join [file dirname [info script]] outline.tcl]
set plan [wgc_plan]
dict with plan {}
set block [ord::get_db_block]

# Cut the rows under each memory, under its side halos, and one row beyond its top and bottom
# The row along a pin edge in a channel holds no cells, and left in place its rail
# would find no via up past the memory grid.
cut_rows -halo_width_x $halo -halo_width_y $row

# Keep the parts of a row west of x1 and east of x2, in database units
proc cut_row {block row x1 x2} {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set west_count [expr {max(0, ($x1 - [$box xMin]) / $site_width)}]
    set east_start [expr {[$box xMin] + (($x2 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set east_count [expr {max(0, ([$box xMax] - $east_start) / $site_width)}]
    if {$west_count > 0} {
        odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL $west_count $site_width
    }
    if {$east_count > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] [$row getOrient] HORIZONTAL $east_count $site_width
    }
    odb::dbRow_destroy $row
}

# Remove the row under the notch's bottom edge, east of the inner corner
# Its upper rail would lie on that edge of the die, where the grid draws no rail, so its flipped cells would lose VSS.
set notch_x_dbu [ord::microns_to_dbu $notch_x]
set notch_y_dbu [ord::microns_to_dbu $notch_y]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] != $notch_y_dbu || [$box xMax] <= $notch_x_dbu} continue
    puts [format "tapcell: removed row %s east of x = %.2f um" [$row getName] $notch_x]
    cut_row $block $row $notch_x_dbu [$box xMax]
}

# Remove the rows of each channel's routing band, through the mouth keep-out
# Without rows the band has no rails, so no rail-to-TopMetal1 via stacks take its Metal3 and Metal5 tracks.
set bands 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master || [$inst getOrient] ne "R0"} continue
    set box [$inst getBBox]
    set band_y1 [expr {[$box yMin] - [ord::microns_to_dbu [expr {$channel - $keepout - $capture}]]}]
    set band_y2 [expr {$band_y1 + [ord::microns_to_dbu $band]}]
    set x1 [expr {[$box xMin] - [ord::microns_to_dbu $halo]}]
    set x2 [expr {[$box xMax] + [ord::microns_to_dbu $halo]}]
    set removed 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $band_y1 || [$row_box yMax] > $band_y2} continue
        if {[$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} continue
        cut_row $block $row $x1 $x2
        incr removed
    }
    puts [format "tapcell: cut %d rows from the band below %s" $removed [$inst getName]]
    incr bands
}
if {$bands != 4} {
    error "tapcell: found $bands channel bands, expected 4"
}
