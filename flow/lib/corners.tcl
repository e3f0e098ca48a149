# ==============================================================================
# corners.tcl : setup and hold figures at each corner
# ==============================================================================

# The data columns leave out paths from scan_en. The flow SDC times them
# at 941 ps, while sign-off holds scan_en at 0 in func and shifts at 10 ns.
proc report_corners {file_name} {
    set starts [concat [all_registers -clock_pins] [get_ports -filter "direction == input && name != scan_en"]]
    set report [open $file_name w]
    puts $report [format "%-8s %12s %12s %12s %12s %14s %14s" corner "setup WNS" "setup TNS" \
        "hold WNS" "hold TNS" "data setup" "data hold"]
    foreach corner $::session_corners {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
            lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
        }
        foreach side {max min} {
            set ends [find_timing_paths -path_delay $side -from $starts -group_path_count 1 -scenes $corner]
            lappend figures [expr {[[lindex $ends 0] slack] * 1e12}]
        }
        puts $report [format "%-8s %9.1f ps %9.1f ps %9.1f ps %9.1f ps %11.1f ps %11.1f ps" $corner {*}$figures]
    }
    close $report
    puts [exec cat $file_name]
}
