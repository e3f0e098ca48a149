# ==============================================================================
# constraints.tcl : read the flow SDC, warnings are errors
# ==============================================================================

# A constraint that matches nothing is only a warning in OpenSTA, so the
# reader's output is captured and any warning stops the stage.
utl::redirectStringBegin
set sdc_status [catch {read_sdc $::env(FLOW_SDC)} sdc_error]
set sdc_report [utl::redirectStringEnd]
puts -nonewline $sdc_report
if {$sdc_status} {
    utl::error FLW 20 "Reading $::env(FLOW_SDC) failed: $sdc_error"
}
set sdc_warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\]} $sdc_report]
if {$sdc_warnings > 0} {
    utl::error FLW 21 "$::env(FLOW_SDC) gave $sdc_warnings warnings."
}
