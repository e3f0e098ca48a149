# ==============================================================================
# report.tcl : timing, area, cell and Vt reports of a stage
# ==============================================================================

if {![info exists report_stage]} {
    set report_stage place
}
set report_base $build/reports/$report_stage

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${report_base}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${report_base}_hold.txt
report_checks -path_delay max -group_path_count 200 -format end > ${report_base}_endpoints.txt

set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]

# ------------------------------------------------------------------------------
# Cells by kind and Vt
# ------------------------------------------------------------------------------

set counts [dict create logic 0 flops 0 taps 0 fill 0 macros 0 buffers 0]
set vt_counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        dict incr counts fill
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match SDF* $name] || [string match DFF* $name]} {
        dict incr counts flops
    } else {
        dict incr counts logic
    }
    if {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffers
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
        dict incr vt_counts $tag
    }
}
set cells [expr {[dict get $counts logic] + [dict get $counts flops]}]

set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set report [open ${report_base}_summary.txt w]
puts $report [format "%-24s %s" "level" $design_name]
puts $report [format "%-24s %s" "stage" $report_stage]
puts $report [format "%-24s %10.1f ps" "setup WNS" $wns]
puts $report [format "%-24s %10.1f ps" "setup TNS" $tns]
puts $report [format "%-24s %10.1f ps" "hold WNS (ideal clock)" $hold_wns]
puts $report [format "%-24s %10d" "std cells" $cells]
puts $report [format "%-24s %10d" "  flops" [dict get $counts flops]]
puts $report [format "%-24s %10d" "  buffers" [dict get $counts buffers]]
puts $report [format "%-24s %10d" "taps" [dict get $counts taps]]
puts $report [format "%-24s %10d" "fill cells" [dict get $counts fill]]
puts $report [format "%-24s %10d" "macros" [dict get $counts macros]]
puts $report [format "%-24s %10.1f um2" "std cell area" $cell_area]
puts $report [format "%-24s %10.1f %%" "utilization of rows" [expr {100.0 * $cell_area / $row_area}]]
foreach tag {L R SL} {
    puts $report [format "%-24s %10d %5.1f %%" "  ${tag}VT cells" [dict get $vt_counts $tag] \
        [expr {100.0 * [dict get $vt_counts $tag] / max(1, $cells)}]]
}
close $report
puts [exec cat ${report_base}_summary.txt]
report_design_area
