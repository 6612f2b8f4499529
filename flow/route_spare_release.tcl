# Spare pin keep-outs removed

# Destroy the keep-outs that the step before detailed routing made
# They guide this route only, so neither fill, the routed ECO nor the written layouts may see them.
if {![info exists ::spare_keepouts]} {
    error "route_spare_release: no spare keep-outs were made before detailed routing"
}
set block [ord::get_db_block]
foreach obstruction $::spare_keepouts {
    odb::dbObstruction_destroy $obstruction
}

# Check that the block holds its own obstructions only
set left [llength [$block getObstructions]]
if {$left != $::spare_obstructions_before} {
    error "route_spare_release: $left obstructions left, $::spare_obstructions_before expected"
}
puts "route_spare_release: removed [llength $::spare_keepouts] Metal2 keep-outs, $left obstructions left"
set ::spare_keepouts {}
