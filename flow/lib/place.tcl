# ==============================================================================
# place.tcl : global placement, scan chains, repair and legalization
# ==============================================================================

set session_db $::env(FLOW_BUILD)/2_floorplan.odb
source $::env(FLOW_DIR)/lib/session.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/constraints.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# scan_en is left alone here, or the placer's own repair chains buffers along it.
set_dont_touch [get_nets scan_en]
global_placement -density $place_density -timing_driven -routability_driven
unset_dont_touch [get_nets scan_en]

# ------------------------------------------------------------------------------
# Scan chains by location
# ------------------------------------------------------------------------------

set chain_lengths [scan_stitch 8 scan_in scan_out $scan_sync_first_stages]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest  [tcl::mathfunc::max {*}$chain_lengths]
utl::info FLW 40 "Scan chains: $chain_lengths"
if {$longest > 1.1 * $shortest} {
    utl::error FLW 41 "Scan chains differ by more than 10% ($shortest to $longest)."
}

# ------------------------------------------------------------------------------
# Scan enable tree, repair and legalization
# ------------------------------------------------------------------------------

fanout_tree scan_en {*}$place_scan_enable_tree

# Every port but the clock gets a buffer of its own, the scan ports included.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
flow_checks

write_db $build/3_place.odb
source $flow_dir/lib/report.tcl
