# Global routing layers of wgc

# Give the router back part of the horizontal reserves
# The placer packs logic up to the capacity that it is given, so it keeps the reserves of the
# floorplan and the router alone gets the freed tracks. Given to both, the freed tracks were
# filled again and the query crossing still overflowed by one track. Metal5 carries no pin
# access, so the router may take all of it.
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal5 0.0

# Repair setup at global route to the grade's margin, not to zero
if {[info exists ::env(WGC_GROUTE_SETUP_MARGIN)] && $::env(WGC_GROUTE_SETUP_MARGIN) ne ""} {
    set ::env(SETUP_SLACK_MARGIN) $::env(WGC_GROUTE_SETUP_MARGIN)
}

# Run the tool's own routing hook, where the build gives one
if {[info exists ::env(WGC_TOOL_PRE_GLOBAL_ROUTE)] && $::env(WGC_TOOL_PRE_GLOBAL_ROUTE) ne ""} {
    source $::env(WGC_TOOL_PRE_GLOBAL_ROUTE)
}
