# Global-route markers

# Destroy the marker categories of earlier global routes
proc drop_route_markers {} {
    set block [ord::get_db_block]
    foreach category [$block getMarkerCategories] {
        if {[string match "Global route*" [$category getName]]} {
            puts "route_markers: dropped [$category getMarkerCount] markers of [$category getName]"
            odb::dbMarkerCategory_destroy $category
        }
    }
}
