# ==============================================================================
# flat_views.tcl : netlist and estimated parasitics of a placed level
# ==============================================================================

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set out      $::env(CHECK_OUT)
set flow_dir [file normalize [file dirname [info script]]/../flow]

source $flow_dir/lib/kit.tcl
source $flow_dir/$level/setup.tcl

# ------------------------------------------------------------------------------
# Database and slow-corner views
# ------------------------------------------------------------------------------

read_db $database
source $kit_dir/liberty_suppressions.tcl
foreach tag $vt_tags {
    foreach lib [vt_liberty $tag SS] {
        read_liberty $lib
    }
}
foreach master $macro_masters {
    read_liberty [sram_liberty $master]
}
foreach block $hard_blocks {
    read_liberty $::env(CHECK_BUILD)/$block/views/${block}_slow.lib
}
source $kit_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

write_verilog $out/$level.v

# A routed level is extracted as the flow's final stage does it. A placed
# level has no wires, so its parasitics are estimated from placement, with
# the clock on its tree layer. Estimated with the platform's clock wire, a
# routed top read 381 ps of skew against 135.5 ps extracted (flat-02).
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out/$level.spef
} else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement -spef_file $out/$level.spef
}
puts "PASS flat_views $level"
