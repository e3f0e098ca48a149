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
    set view_file $build/views/${design_name}_$suffix.lib
    write_timing_model -library_name ${design_name}_$suffix $view_file

    # Input slew limit
    # write_timing_model gives the pins no slew limit. Each data input gets
    # the transition that the constraints take its checks at, so that the
    # top's repair and sign-off hold the pin to it.
    if {![info exists ::partition_input_transition]} {
        utl::error FLW 95 "$::env(FLOW_SDC) sets no partition_input_transition."
    }
    set limit [format %.4f $::partition_input_transition]
    set handle [open $view_file]
    set text [read $handle]
    close $handle
    set limited 0
    set result {}
    set rest $text
    while {[regexp -indices {pin\("([^"]+)"\) \{\n( *)direction : input;\n} $rest match name indent]} {
        lassign $match start end
        set pin_name [string range $rest {*}$name]
        append result [string range $rest 0 $end]
        if {$pin_name ni {clk VDD VSS}} {
            append result "[string range $rest {*}$indent]max_transition : $limit;\n"
            incr limited
        }
        set rest [string range $rest [expr {$end + 1}] end]
    }
    append result $rest
    if {$limited == 0} {
        utl::error FLW 96 "No data input found in $view_file."
    }
    set handle [open $view_file w]
    puts -nonewline $handle $result
    close $handle
    utl::info FLW 97 "Slew limit of $limit ps on $limited inputs of $view_file."
}
