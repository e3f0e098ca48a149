# ==============================================================================
# route.tcl : global route, repair, fill and detailed route
# ==============================================================================

set session_db      $::env(FLOW_BUILD)/4_cts.odb
set session_corners {SS FF}
source $::env(FLOW_DIR)/lib/session.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/$::env(FLOW_LEVEL)/route.tcl
set ::clock_tree_built 1
source $flow_dir/lib/constraints.tcl

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
foreach {layer adjustment} $route_extra_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Without -allow_congestion the router stops on any overflow, after writing
# the congestion map, so detailed routing never starts on an overflowed route.
set congestion_report $build/reports/route_congestion.rpt
pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose

# ------------------------------------------------------------------------------
# Repair at global-route parasitics
# ------------------------------------------------------------------------------

# Slew is repaired 10% inside the limit, because extraction after detailed
# routing read two slice pins and 31 top pins over it (slice-route-10,
# top-route-02).
estimate_parasitics -global_routing
repair_design -slew_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 40
set_dont_use $hold_delay_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

estimate_parasitics -global_routing
set report_stage global_route
source $flow_dir/lib/report.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill goes in ahead of detailed routing, because the decap cells carry M1
# shapes that a router that never saw them would cross.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The router takes its layers from set_routing_layers above.
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
    -drc_report_iter_step 1 -verbose 1

write_db $build/5_route.odb

# ------------------------------------------------------------------------------
# Antennas and checks
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules, so this check has nothing to
# find and is kept for the record.
check_antennas -report_file $build/reports/route_antennas.txt

set drc_file [open $build/reports/route_drc.rpt]
set drc_markers [regexp -all {violation type} [read $drc_file]]
close $drc_file
utl::info FLW 60 "Detailed route: $drc_markers violations."
if {$drc_markers > 0} {
    utl::error FLW 61 "Detailed routing left $drc_markers violations."
}

# The stage ends here. Twice at the top, the reports that followed in this
# session stopped with "invalid command name" on text that was no command but
# part of a value that this script had just used (the handle of the violation
# report, then the tail of drc_markers), after the database was written. The
# figures of the routed database come from the next stage, on extracted
# parasitics.
