# ==============================================================================
# eco.tcl : repair on extracted parasitics of the routed database
# ==============================================================================

# The stage runs in two rounds, each a stage of its own with its database.
# Round 1 (5_eco) reads the routed database, repairs slew, setup and hold
# misses, takes out unneeded delay cells and routes again. Round 2 (5_hold)
# reads round 1's database, extracts the ECO's own routing, and repairs hold
# on those parasitics to the level's eco_extracted_hold_margin, so that the
# margin of round 1 need not cover the effect of its own routing.
set eco_round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
if {$eco_round ni {1 2}} {
    utl::error FLW 103 "FLOW_ECO_ROUND must be 1 or 2, not $eco_round."
}
set eco_in  [dict get {1 5_route 2 5_eco} $eco_round]
set eco_out [dict get {1 5_eco 2 5_hold} $eco_round]
set eco_tag [dict get {1 eco 2 hold} $eco_round]

set session_db      $::env(FLOW_BUILD)/$eco_in.odb
set session_corners {SS FF}
source $::env(FLOW_DIR)/lib/session.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/$::env(FLOW_LEVEL)/route.tcl
set ::clock_tree_built 1
source $flow_dir/lib/constraints.tcl

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
foreach {layer adjustment} $route_extra_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {$level_kind eq "top"} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# A net that the repair changes loses its extracted parasitics. With the
# SPEF read and no estimate made, the timer then gives such a net no wire at
# all: on the top of trial 13b a new BUFx16f driving 146 um to wire361/A read
# 18 ps of slew, and a repair after legalization took that driver down to a
# BUFx2, which read 381.5 ps once routed and extracted (trial 13c). The
# parasitics source is therefore set to the placement estimate after the SPEF
# is read, so that changed nets are estimated and the others keep their
# extracted values (155.7 ps on the same net).
proc eco_extract {file_name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $file_name
    foreach corner $::session_corners {
        read_spef -corner $corner $file_name
    }
    est::set_parasitics_src placement
}

# The slew repair estimates its nets at M2's RC, half as long again: the
# incremental global route put the new nets of the top's ECO on M2 and M3
# alone, with a detour, and the kit's average signal RC read them short. A
# BUFx16f drove 170 um of M2 and M3 wire to wire2898/A, 153 um between the
# pins, and a BUFx12f 180 um to wire3980/A, 122 um apart; they read 333.8 and
# 339.7 ps once routed and extracted (trials 13d and 13e; 13e estimated at
# M2's RC without the detour). Hold repair keeps the kit's average, which
# reads a changed net's delay short, the safe side for hold: at M2's RC the
# ECO's hold on its own extraction fell from 18.1 to 6.5 ps.
set eco_detour 1.5
proc eco_slew_wire_rc {} {
    # M2's figures as the kit's RC script sets them for the layer
    set file [open $::kit_dir/setRC.tcl]
    set text [read $file]
    close $file
    if {![regexp {set_layer_rc -layer M2 -resistance (\S+) -capacitance (\S+)} $text -> r c]} {
        utl::error FLW 102 "The kit's RC script sets no resistance and capacitance for M2."
    }
    set_wire_rc -signal -resistance [expr {$::eco_detour * $r}] -capacitance [expr {$::eco_detour * $c}]
}
proc eco_hold_wire_rc {} {
    source $::kit_dir/setRC.tcl
}

# Slew misses at the slow corner and hold misses at either corner
proc eco_misses {} {
    set slew_pins [sta::max_slew_violation_count]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    return [list $slew_pins $setup $hold]
}

# ------------------------------------------------------------------------------
# Hold delay cells that the routed database does not need
# ------------------------------------------------------------------------------

# Hold repair at the tree and route stages works on estimated wires and on
# the reference register that the constraints chose then, and it can leave a
# path more hold delay than the extracted database needs. In signoff-02 the
# top's path from desc_data[78] into head_word[78] kept three HB2xp67 cells
# and 24.5 ps of setup slack at SS, with 72.2 ps of hold slack at FF: flat
# timing, which counts the block pins' external delays from a later register,
# read -1.4 ps. On a level that sets eco_trim_setup_margin, each path with
# less setup slack than that margin gives up its delay cells, largest delay
# at the fast corner first, as long as the hold slack through every cell
# taken, less the delay of all cells taken, stays at the hold margin plus
# eco_trim_guard at every corner. A path that shares a cell with a path
# already judged is left as it is.

# Earliest arrival at a pin, in ps, by corner: the later of its rise and fall.
proc eco_min_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge min]
        while {[$paths has_next]} {
            set path [$paths next]
            set corner [lindex [$path tag] 1]
            set time [expr {[$path arrival] * 1e12}]
            if {![dict exists $found $corner $edge] || $time < [dict get $found $corner $edge]} {
                dict set found $corner $edge $time
            }
        }
        $paths finish
    }
    return $found
}

# The delay of a buffer by corner, the larger of its rise and fall.
proc eco_buffer_delays {inst_name} {
    set in [eco_min_arrivals [get_pins $inst_name/A]]
    set out [eco_min_arrivals [get_pins $inst_name/Y]]
    set delays {}
    foreach corner $::session_corners {
        set delay 0.0
        foreach edge {rise fall} {
            if {[dict exists $in $corner $edge] && [dict exists $out $corner $edge]} {
                set delay [expr {max($delay, [dict get $out $corner $edge] - [dict get $in $corner $edge])}]
            }
        }
        dict set delays $corner $delay
    }
    return $delays
}

# The worst hold slack through a pin at one corner, in ps.
proc eco_hold_through {pin corner} {
    set ends [find_timing_paths -through $pin -path_delay min -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return Inf
    }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc eco_trim_candidates {setup_margin hold_margin guard} {
    # The path ends go stale at the next search, so each is read first.
    set listed {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
            -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set cells {}
        foreach pin [[$path_end path] pins] {
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin eq "NULL"} continue
            set inst [$db_pin getInst]
            if {[[$inst getMaster] getName] ni $::hold_delay_cells} continue
            if {[$inst getName] ni $cells} {
                lappend cells [$inst getName]
            }
        }
        if {[llength $cells] > 0} {
            lappend listed [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] $cells]
        }
    }

    set seen {}
    set chosen {}
    foreach item $listed {
        lassign $item end_name setup cells
        set shared 0
        foreach cell $cells {
            if {$cell in $seen} {
                set shared 1
            }
        }
        lappend seen {*}$cells
        if {$shared} continue
        # What the path's delay cells may give up at each corner
        set room {}
        set delays {}
        foreach cell $cells {
            dict set delays $cell [eco_buffer_delays $cell]
            foreach corner $::session_corners {
                set hold [eco_hold_through [get_pins $cell/Y] $corner]
                set spare [expr {$hold - $hold_margin - $guard}]
                if {![dict exists $room $corner] || $spare < [dict get $room $corner]} {
                    dict set room $corner $spare
                }
            }
        }
        # The cell with the largest delay at the fast corner goes first.
        set fast [lindex $::session_corners end]
        set order [lsort -real -decreasing -index 1 [lmap cell $cells {list $cell [dict get $delays $cell $fast]}]]
        set used [dict map {corner spare} $room {expr {0.0}}]
        set taken {}
        foreach entry $order {
            set cell [lindex $entry 0]
            set fits 1
            foreach corner $::session_corners {
                if {[dict get $used $corner] + [dict get $delays $cell $corner] > [dict get $room $corner]} {
                    set fits 0
                }
            }
            if {!$fits} continue
            foreach corner $::session_corners {
                dict set used $corner [expr {[dict get $used $corner] + [dict get $delays $cell $corner]}]
            }
            lappend taken $cell
        }
        if {[llength $taken] == 0} continue
        lappend chosen {*}$taken
        set rooms [join [lmap corner $::session_corners {format "%s %.1f" $corner [dict get $room $corner]}] ", "]
        utl::info FLW 87 [format "%s: setup %.1f ps; %d of its %d delay cells out (%s); hold room %s ps." \
            $end_name $setup [llength $taken] [llength $cells] [join $taken " "] $rooms]
    }
    return $chosen
}

eco_extract $build/reports/${eco_tag}_before.spef
report_corners $build/reports/${eco_tag}_before_corners.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/${eco_tag}_before_electrical.txt
lassign [eco_misses] slew_pins setup_wns hold_wns
utl::info FLW 80 [format "Before the ECO round %d: %d slew pins over, setup %.1f ps, hold %.1f ps." \
    $eco_round $slew_pins $setup_wns $hold_wns]

# A routed database with a miss is repaired with slew 10% inside the limit, or
# the level's own eco_slew_margin, and hold to the level's route margin plus
# 10 ps, because sign-off extracts again with its own rules and the repair
# routes every net again. The repair sees estimated wires on the nets that it
# changes: in top-route-05 it left resp_data[16]/SI of the top at +12.5 ps,
# and after the new route extraction read -0.9 ps at SS. One without a miss
# is kept.
if {![info exists eco_slew_margin]} {
    set eco_slew_margin 10
}
# Each round repairs hold on the extracted parasitics of the routing that it
# starts from: round 2 to the level's eco_extracted_hold_margin, by default
# 0 ps, which repairs only misses, and round 1 to eco_first_hold_margin, by
# default the same. Round 2 repairs what round 1's own routing left under
# the margin. Until release 1.3 the ECO repaired hold in one round to the
# route margin plus 10 ps, 22 ps at the top, which put 1,129 delay cells
# into the top in signoff-04 while the routed database's extraction read its
# worst hold at 7.7 ps (trial 14a).
if {![info exists eco_extracted_hold_margin]} {
    set eco_extracted_hold_margin 0.0
}
if {![info exists eco_first_hold_margin]} {
    set eco_first_hold_margin $eco_extracted_hold_margin
}
set eco_hold_margin [expr {$eco_round == 1 ? $eco_first_hold_margin : $eco_extracted_hold_margin}]
# Round 1 runs on any miss, round 2 also where hold is under the margin.
set eco_hold_floor [expr {$eco_round == 2 ? $eco_extracted_hold_margin : 0.0}]

if {![info exists eco_trim_guard]} {
    set eco_trim_guard 5.0
}
# Delay cells are taken out in round 1 only, against the larger of the two
# rounds' margins, so that round 2 does not put them back.
set trim_cells {}
if {$eco_round == 1 && [info exists eco_trim_setup_margin]} {
    set trim_hold_margin [expr {max($eco_first_hold_margin, $eco_extracted_hold_margin)}]
    set trim_cells [eco_trim_candidates $eco_trim_setup_margin $trim_hold_margin $eco_trim_guard]
    utl::info FLW 88 [format "Delay cells to take out: %d (setup margin %.1f ps, hold margin %.1f + %.1f ps)." \
        [llength $trim_cells] $eco_trim_setup_margin $trim_hold_margin $eco_trim_guard]
}

# Buffers without a load
# Threading the scan chains again at the top's tree stage leaves buffers that
# drive nothing, some of them in chains. The top keeps its module hierarchy
# there, and removing them by odb crashed the later repair, so they go here
# with the trimmed cells, through remove_buffers. A buffer that drives only
# such buffers goes too, or its net is left without a load and without a
# guide, which stops the router (DRT-0222).
set dead_buffers {}
set found 1
while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst getName] in $dead_buffers} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $dead_buffers} {
                set loaded 1
            }
        }
        if {!$loaded} {
            lappend dead_buffers [$inst getName]
            set found 1
        }
    }
}
utl::info FLW 99 "Buffers without a load to take out: [llength $dead_buffers]."
lappend trim_cells {*}$dead_buffers

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# Nets and cell places before the repairs, to find what the router must redo
proc eco_snapshot {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $places $nets]
}


if {$slew_pins == 0 && $hold_wns >= $eco_hold_floor && $setup_wns >= 0 && [llength $trim_cells] == 0} {
    # The file is copied, not written from this session, because extraction
    # drops the router's patches from the wires in memory. Written after it,
    # the database lost every min-area patch, and sign-off's routing check
    # failed on thousands of markers.
    utl::info FLW 81 "No repair is needed in round $eco_round; the database $eco_in.odb is kept."
    file copy -force $build/$eco_in.odb $build/$eco_out.odb
    # The copy keeps the input database's date, older than the stage's
    # stamp, and make would run the stage again on every call.
    file mtime $build/$eco_out.odb [clock seconds]
    set report_stage $eco_tag
    source $flow_dir/lib/report.tcl
    return
}

lassign [eco_snapshot] places_before nets_before
remove_fillers
if {[llength $trim_cells] > 0} {
    remove_buffers {*}$trim_cells
}
global_route -start_incremental

# Unchanged cells stay where they are, and only new or resized cells move.
# Only the cells locked here are set free again, since the macros and the
# partitions are LOCKED by the floorplan already.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

eco_slew_wire_rc
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
eco_hold_wire_rc
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10

# repair_timing can leave a few endpoints short of the margin (RSZ-0064).
# Each of those gets delay cells of its own at the pin, while setup allows.
set hold_cell [lindex $hold_delay_cells end]
set added 0
# The path ends go stale once a cell is inserted, so the pins are named first.
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
        -group_path_count 200 -endpoint_path_count 1] {
    lappend hold_pins [get_full_name [$path_end pin]]
}
foreach pin_name [lsort -unique $hold_pins] {
    set pin [get_pins $pin_name]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    for {set stage 0} {$stage < 4} {incr stage} {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= $eco_hold_margin || $setup < 50.0} break
        set name eco_hold_$added
        insert_buffer -buffer_cell $hold_cell -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins [list $pin] -location $location -buffer_name $name -net_name $name
        incr added
    }
    utl::info FLW 86 [format "%s: hold %.1f ps, setup %.1f ps after %d delay cells." $pin_name \
        [get_property $pin slack_min] [get_property $pin slack_max] $stage]
}
set_dont_use $hold_delay_cells
if {$setup_wns < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
}

# New and resized cells are legalized with the rest held in place.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {![dict exists $places_before $name] \
            || [lindex [dict get $places_before $name] 1] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# Legalization moves a repair buffer up to 40 um at the top, which lengthens
# the nets on either side of it, so the slew repair runs once more on the
# legalized places, with the same margin, and its buffers are legalized too.
eco_slew_wire_rc
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
eco_hold_wire_rc
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {![dict exists $places_before $name] \
            || [lindex [dict get $places_before $name] 1] ne [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# The router's own ECO mode, on the routed wires of the unchanged nets, broke
# the connectivity of 614 nets and stopped with a crash on the slice. Every
# signal and clock net is therefore routed again from its guides, which the
# incremental global route keeps for the unchanged nets.
lassign [eco_snapshot] places_after nets_after
set changed 0
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        incr changed
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 82 "ECO: $changed cells new, moved or resized, [llength $trim_cells] delay cells taken out, $rerouted nets to route again."

global_route -end_incremental -congestion_report_file $build/reports/${eco_tag}_congestion.rpt

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $build/reports/${eco_tag}_drc.rpt -output_maze $build/reports/${eco_tag}_maze.log \
    -drc_report_iter_step 1 -verbose 1

set drc_file [open $build/reports/${eco_tag}_drc.rpt]
set drc_markers [regexp -all {violation type} [read $drc_file]]
close $drc_file
utl::info FLW 83 "ECO round $eco_round detailed route: $drc_markers violations."
if {$drc_markers > 0} {
    utl::error FLW 84 "The ECO's detailed route in round $eco_round left $drc_markers violations."
}

write_db $build/$eco_out.odb

# The ECO's result on its own extraction, for the log only: the final stage
# extracts again and reports, and sign-off judges. Extraction comes after the
# database is written, since it drops the router's patches from memory.
eco_extract $build/reports/${eco_tag}_after.spef
lassign [eco_misses] slew_pins setup_wns hold_wns
utl::info FLW 101 [format "After the ECO round %d: %d slew pins over, setup %.1f ps, hold %.1f ps." \
    $eco_round $slew_pins $setup_wns $hold_wns]
report_corners $build/reports/${eco_tag}_after_corners.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/${eco_tag}_after_electrical.txt
file delete $build/reports/${eco_tag}_after.spef

# As at the end of the route stage, nothing follows the detailed route in this
# session, and the figures after the ECO come from the final stage.
file delete $build/reports/${eco_tag}_before.spef
