# Final global route of wgc

source [file join [file dirname [info script]] route_markers.tcl]

# Give the slack above the setup margin to smaller cells, where the level asks for it
if {[info exists ::env(WGC_RECOVER_POWER)] && $::env(WGC_RECOVER_POWER) ne ""} {
    estimate_parasitics -global_routing
    repair_timing -recover_power $::env(WGC_RECOVER_POWER) -setup_margin $::env(WGC_GROUTE_SETUP_MARGIN)
    detailed_placement
    check_placement -verbose
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
}

# Route the repaired netlist again as a whole
# The incremental passes after the repairs left a gcell edge over by one track, while the
# whole route of the same placement had converged to none, so the final netlist is routed
# again in full. The router writes the report only when it ends with overflow.
file delete $::env(REPORTS_DIR)/congestion_final.rpt

# Drop the markers of the earlier global routes
# The router writes every global-route marker that the database holds into the report, so a
# marker that an incremental pass left, and that this route cleared, would read as overflow.
drop_route_markers
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
source [file join [file dirname [info script]] groute_report.tcl]
