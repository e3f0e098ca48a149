# ==============================================================================
# session.tcl : OpenROAD session with kit, macros and corners
# ==============================================================================

set flow_dir $::env(FLOW_DIR)
set build    $::env(FLOW_BUILD)
source $flow_dir/lib/kit.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

set_thread_count $::env(FLOW_THREADS)
file mkdir $build/reports

proc block_view {block suffix} {
    return $::env(FLOW_BUILD_ROOT)/$block/views/$block$suffix
}

# ------------------------------------------------------------------------------
# Physical views, or the previous stage
# ------------------------------------------------------------------------------

if {[info exists session_db]} {
    read_db $session_db
} else {
    read_lef $tech_lef
    foreach tag $vt_tags {
        read_lef [vt_cell_lef $tag]
    }
    foreach master $macro_masters {
        read_lef [sram_lef $master]
    }
    foreach block $hard_blocks {
        read_lef [block_view $block .lef]
    }
}

# ------------------------------------------------------------------------------
# Timing views by corner
# ------------------------------------------------------------------------------

# Cell libraries are read first, so the SDC units are theirs (ps, fF).
source $kit_dir/liberty_suppressions.tcl
if {![info exists session_corners]} {
    set session_corners {SS}
}
set corner_args {}
if {[llength $session_corners] > 1} {
    define_corners {*}$session_corners
}
foreach corner $session_corners {
    if {[llength $session_corners] > 1} {
        set corner_args [list -corner $corner]
    }
    foreach tag $vt_tags {
        foreach lib [vt_liberty $tag $corner] {
            read_liberty {*}$corner_args $lib
        }
    }
    foreach master $macro_masters {
        read_liberty {*}$corner_args [sram_liberty $master]
    }
    foreach block $hard_blocks {
        read_liberty {*}$corner_args [block_view $block _[dict get {SS slow FF fast TT typical} $corner].lib]
    }
}

if {![info exists session_db]} {
    read_verilog $build/1_synth.v
    link_design $design_name
}

set_dont_use $dont_use_cells
source $kit_dir/setRC.tcl
