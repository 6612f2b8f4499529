# Timing of wgc at global route, by path class

# Run after the final global route, on its parasitics, at each of the flow's corners. Each class's
# worst path goes to groute_timing.txt in the reports, with its slews, and a summary line to the log.
estimate_parasitics -global_routing
set report_file $::env(REPORTS_DIR)/groute_timing.txt
set handle [open $report_file w]
puts $handle "# Timing at global route by path class, from the flow's constraints and global-route parasitics"
close $handle

# A class that cannot be reported prints a FAIL line, which fails the global-route target, and the
# route goes on.
if {[catch {
    set banks [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*x64_c2_bm_bist"]
    set occupancy [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*x16_c2_bm_bist"]
    set classes [list \
        bank_read [list -from $banks] \
        occupancy_read [list -from $occupancy] \
        occupancy_loop [list -from [get_cells {u_bucket_writer.occupancy_capture* u_bucket_writer.home_count*}]] \
        occupancy_write [list -to $occupancy] \
        bank_inputs [list -to $banks] \
        query [list -to [get_cells u_query.*]] \
        lanes [list -to [get_cells u_lane*]] \
        fitter [list -to [get_cells u_fitter.*]] \
        pt_in [list -from [get_ports pt_*]] \
        pt_out [list -to [get_ports pt_*]] \
        rpt_in [list -from [get_ports rpt_*]] \
        rpt_out [list -to [get_ports rpt_*]] \
        all {}]
} message]} {
    puts "groute_report: FAIL the path classes: $message"
    set classes {}
}

# Pin location in microns, for the distance from a path's start to its end
proc pin_xy {name} {
    set block [ord::get_db_block]
    if {[string first / $name] < 0} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { return {} }
        set box [$bterm getBBox]
        return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { return {} }
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach corner {slow fast} {
    foreach {class arguments} $classes {
        if {[catch {
            set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack {*}$arguments]
            if {![llength $paths]} {
                error "no path"
            }
            set path [lindex $paths 0]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set distance ""
            set a [pin_xy $start]
            set b [pin_xy $end]
            if {[llength $a] && [llength $b]} {
                set distance [format " %.0f um apart" [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
            }
            puts [format "groute_report: %s %-15s setup slack %7.3f ns  %s -> %s%s" $corner $class \
                [get_property $path slack] $start $end $distance]
            set handle [open $report_file a]
            puts $handle "\n## $corner $class"
            close $handle
            report_checks -path_delay max -corner $corner -group_path_count 1 {*}$arguments \
                -fields {slew cap fanout} -digits 3 >> $report_file
        } message]} {
            puts "groute_report: FAIL $corner $class: $message"
        }
    }
    if {[catch {
        set hold [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
        puts [format "groute_report: %s worst hold slack %.3f ns at %s" $corner [get_property $hold slack] \
            [get_full_name [get_property $hold endpoint]]]
    } message]} {
        puts "groute_report: FAIL $corner hold: $message"
    }
}

# Report the paths from each memory's capture flip-flops at the slow corner
source [file join [file dirname [info script]] groute_capture.tcl]
if {[catch {report_capture_paths slow} message]} {
    puts "groute_report: FAIL the capture paths: $message"
}
report_tns -max -digits 3
report_tns -min -digits 3
