# ==============================================================================
# views.tcl : abstract LEF or one corner's timing view
# ==============================================================================

# Each corner is written in a session of its own. With several loaded, every
# view gets the slow corner's clock-to-output, which hides hold at the top.
set view $::env(FLOW_VIEW)
if {$view ne "lef"} {
    set session_corners [list $view]
}
set stage $::env(FLOW_VIEW_STAGE)
set session_db $::env(FLOW_BUILD)/$stage.odb
source $::env(FLOW_DIR)/lib/session.tcl
file mkdir $build/views

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design_name.lef
} else {
    # The view is written from the routed layout with the tree built, so its
    # arcs carry the partition's own clock latency, without the SDC's driving
    # cell, which write_timing_model would otherwise count into every arc.
    set ::clock_tree_built 1
    set ::timing_model_view 1
    source $flow_dir/lib/constraints.tcl
    if {$stage eq "6_final"} {
        read_spef $build/6_final.spef
    } else {
        set_wire_rc -clock -layer $cts_wire_layer
        estimate_parasitics -placement
    }
    set suffix [dict get {SS slow FF fast TT typical} $view]
    write_timing_model -library_name ${design_name}_$suffix $build/views/${design_name}_$suffix.lib
}
