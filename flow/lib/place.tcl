# ==============================================================================
# place.tcl : global placement, scan chains, repair and legalization
# ==============================================================================

set session_db $::env(FLOW_BUILD)/2_floorplan.odb
source $::env(FLOW_DIR)/lib/session.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/constraints.tcl

# ------------------------------------------------------------------------------
# Partition inputs
# ------------------------------------------------------------------------------

# Each partition's checks and views are taken at a stated input transition,
# which its view gives every data input as a slew limit. A net into several
# partition instances gets a buffer at each instance's pins, so that every
# instance is driven over a short net of its own, and tie nets get a tie cell
# at each load. The clock is left to the tree, and scan_en to its own buffer
# tree below.
if {[llength $hard_blocks] > 0} {
    set block [ord::get_db_block]
    set skipped_nets {scan_en}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend skipped_nets [[$bterm getNet] getName]
            }
        }
    }
    set shared_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getName] in $skipped_nets} continue
        set loads [dict create]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $hard_blocks && [$iterm isInputSignal]} {
                dict lappend loads [$inst getName] [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
        if {[dict size $loads] < 2} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} continue
        lappend shared_nets $loads
        utl::info FLW 94 "[$net getName] drives [join [dict keys $loads] {, }]."
    }

    set added 0
    foreach loads $shared_nets {
        dict for {instance pin_names} $loads {
            set pins [get_pins $pin_names]
            set x 0.0
            set y 0.0
            foreach pin_name $pin_names {
                lassign [[$block findITerm $pin_name] getAvgXY] found pin_x pin_y
                set x [expr {$x + double($pin_x) / [llength $pin_names] / [$block getDbUnitsPerMicron]}]
                set y [expr {$y + double($pin_y) / [llength $pin_names] / [$block getDbUnitsPerMicron]}]
            }
            set name partition_in_$added
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
                -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name
            incr added
        }
    }
    utl::info FLW 98 "Nets into several partition instances: [llength $shared_nets], given $added buffers."

    set tie_ports {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^TIE(HI|LO)} [$master getName] -> value]} {
            lappend tie_ports [$master getName]/[dict get {HI H LO L} $value]
        }
    }
    foreach tie_port [lsort -unique $tie_ports] {
        repair_tie_fanout -separation 1 $tie_port
    }
}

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
