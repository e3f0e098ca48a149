# ==============================================================================
# cts.tcl : clock tree, timing repair at both corners
# ==============================================================================

set session_db     $::env(FLOW_BUILD)/3_place.odb
set session_corners {SS FF}
source $::env(FLOW_DIR)/lib/session.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/constraints.tcl

# The platform's clock wire is 51 ohm/um, while the tree runs on M5 at 19, or
# on M7 at 13 where the level's clock routing allows it.
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock tree of the level
# ------------------------------------------------------------------------------

source $flow_dir/$::env(FLOW_LEVEL)/clock.tcl

# ------------------------------------------------------------------------------
# Scan chains by clock group
# ------------------------------------------------------------------------------

scan_restitch 8 scan_in scan_out $scan_sync_first_stages

# ------------------------------------------------------------------------------
# Port budgets against the tree, then repair
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source $flow_dir/lib/constraints.tcl
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
# The delay cells serve hold repair only, where one of them replaces a chain
# of buffers.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 40
set_dont_use $hold_delay_cells

detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Checks, reports and database
# ------------------------------------------------------------------------------

estimate_parasitics -placement
flow_checks
report_clock_sinks $build/reports/cts_clock.txt
foreach corner $session_corners {
    report_clock_skew -scenes $corner > $build/reports/cts_skew_[string tolower $corner].txt
}

write_db $build/4_cts.odb
set report_stage cts
source $flow_dir/lib/report.tcl
