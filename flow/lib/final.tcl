# ==============================================================================
# final.tcl : final database, netlist, parasitics and reports
# ==============================================================================

set session_db      $::env(FLOW_BUILD)/5_hold.odb
set session_corners {SS FF}
source $::env(FLOW_DIR)/lib/session.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/corners.tcl
set ::clock_tree_built 1
source $flow_dir/lib/constraints.tcl

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# These are written ahead of extraction, which drops the router's patches.
global_connect
flow_checks
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# The platform gives M8 and M9 no resistance. The top's grid reaches them, so
# they get the extraction rules' values before any analysis of the grid.
if {$level_kind eq "top"} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# ------------------------------------------------------------------------------
# Extraction, one rule set for every corner
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $session_corners {
    read_spef -corner $corner $build/6_final.spef
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_corners $build/reports/final_corners.txt
report_clock_sinks $build/reports/final_clock.txt
foreach corner $session_corners {
    report_clock_skew -scenes $corner > $build/reports/final_skew_[string tolower $corner].txt
    report_clock_latency -scenes $corner > $build/reports/final_latency_[string tolower $corner].txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt

set report_stage final
source $flow_dir/lib/report.tcl
