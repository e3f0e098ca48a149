# ==============================================================================
# route.tcl : mdf_top routing layers and fill cells
# ==============================================================================

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Signals and clock stop at the specification's top layer, M7, and M8 and M9
# carry only the grid. The lookup takes every layer up to M6, so the top's
# west-east nets run through the free regions above and below it, as the
# clock's west branch does. Clock nets keep to M6 and M7, which the tree's
# estimates assume, because the branch is too long for the resistance of the
# lower layers.
set route_signal_layers     M2-M7
set route_clock_layers      M6-M7
set route_layer_adjustment  0.25
set route_extra_adjustments {}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup is repaired 40 ps inside the limit. The top's own constraints count
# the block pins' external delays from the mean arrival of the top's own
# registers, and flat timing from that of every register, which the slices'
# registers dominate: in signoff-02's first build the flow read +9.7 ps on
# the path from desc_valid into the intake's clock gate, and flat timing
# -14.8 ps.
set route_setup_margin 40
set route_hold_margin  12

# The ECO stage takes out the hold delay cells that a path with less setup
# slack than the route margin does not need on the extracted database. Flat
# timing counts the block pins' external delays from the mean arrival of
# every register, 25.8 ps later at SS than the register that the top's own
# constraints pick (427.0 against 401.2 ps in signoff-02), so a path into the
# top from a block pin needs that much more setup slack than the top reads.
set eco_trim_setup_margin $route_setup_margin

# The ECO's first round repairs hold misses only, and its second round
# repairs hold to 10 ps on the extracted parasitics of the first round's own
# routing. The first round routes all of the top's nets again, 7,350 in
# trial 14a, so hold repaired to a margin before that routing would be read
# on wires that the round itself replaces. In signoff-04 the ECO repaired
# hold to 22 ps (the route margin plus 10) in one round and put in 1,129
# delay cells, while the routed database's own extraction read the worst
# hold at 7.7 ps at FF, with 6 endpoints below 10 ps, 25 below 12 ps and
# 1,204 below 22 ps. In trial 14a the first round left 6.9 ps and the second
# put in 8 delay cells. The 10 ps cover the largest optimism of a partition
# view on a hold group whose flat slack was under 50 ps, +8.4 ps on a station
# group at FF in signoff-04, and the effect of the second round's routing.
set eco_first_hold_margin     0.0
set eco_extracted_hold_margin 10.0

# The ECO stage repairs slew 25% inside the limit. After its repair at 10%,
# the top's nets were all routed again, and three pins came out up to 11%
# over the limit at SS (signoff-01).
set eco_slew_margin 25

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Each Vt flavour needs fill of its own implant, or the filler stops with
# DPL-0050 beside the first cell that has none.
set fill_cells {}
foreach tag $vt_tags {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$tag
    }
}

# ------------------------------------------------------------------------------
# Clock nets without non-default rules
# ------------------------------------------------------------------------------

# The global router stopped in its maze stage on a congested net at the west
# end of the spine (GRT-0183, heap underflow) while it was also disabling the
# tree's double-spacing rules there to relieve congestion. The rules are
# taken off every net before routing instead.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# ------------------------------------------------------------------------------
# Legalizer reach
# ------------------------------------------------------------------------------

# Repair places a buffer on the straight line between a net's pins, which for
# a west-east net may lie over the lookup, up to 50 um from its nearest edge.
# The legalizer's default reach of 500 sites and 100 rows (27 um) then finds
# no site (DPL-0036 on a repair buffer, top-route-04). The route and ECO
# stages of the top therefore legalize with a reach of 120 um, enough to
# leave the lookup from its centre.
if {[info commands stock_detailed_placement] eq ""} {
    rename detailed_placement stock_detailed_placement
    proc detailed_placement {args} {
        stock_detailed_placement -max_displacement {120 120} {*}$args
    }
}

# ------------------------------------------------------------------------------
# Nets across the lookup
# ------------------------------------------------------------------------------

# Repair buffers a net along the straight line between its pins. For a net
# between the west strip and the spine that line crosses the lookup, whose
# layers the top may not use, so the legalizer moved such a buffer to the
# lookup's nearer edge and left it to drive the whole detour round the lookup:
# in signoff-02's first build, twelve BUFx2 cells at the lookup's east edge
# drove 240 um each to the strip, with slews up to 410 ps at SS against 320,
# after the ECO had repaired them twice. After each repair of slew, every
# net whose driver and loads stand on opposite sides of the lookup, with the
# straight line between them over it, is therefore given a chain of buffers
# along the detour: from the driver north or south to the free row beside
# the lookup's nearer edge, along that row, and back to the loads.
set lookup_detour_buffer BUFx6f_ASAP7_75t_R
set lookup_detour_step   60.0
set lookup_detour_gap    3.0

proc lookup_detour_points {corners step} {
    set length 0.0
    set legs {}
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        lappend legs [list $x1 $y1 $x2 $y2 $leg]
        set length [expr {$length + $leg}]
    }
    # Points every step from the driver, the last one a step short of the
    # loads at least, so that the last buffer stands beside them.
    set count [expr {int(floor($length / $step))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        set distance [expr {$i * $length / ($count + 1)}]
        foreach leg $legs {
            lassign $leg x1 y1 x2 y2 leg_length
            if {$distance <= $leg_length + 1e-6} {
                set f [expr {$leg_length > 0 ? $distance / $leg_length : 1.0}]
                lappend points [list [expr {$x1 + $f * ($x2 - $x1)}] [expr {$y1 + $f * ($y2 - $y1)}]]
                break
            }
            set distance [expr {$distance - $leg_length}]
        }
    }
    return $points
}

proc iterm_xy {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc buffer_lookup_crossings {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lookup [$block findInst u_lookup]
    set box [$lookup getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set y1 [expr {double([$box yMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    set y2 [expr {double([$box yMax]) / $dbu}]
    set gap $::lookup_detour_gap
    set nets 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]] > 0} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {[[$driver getInst] getName] eq "u_lookup"} continue
        lassign [iterm_xy $driver] dx dy
        if {$dx >= $x2} {
            set far_side west
        } elseif {$dx <= $x1} {
            set far_side east
        } else {
            continue
        }
        set far {}
        set x_sum 0.0
        set y_sum 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getInst] getName] eq "u_lookup"} continue
            lassign [iterm_xy $iterm] lx ly
            if {($far_side eq "west" && $lx <= $x1) || ($far_side eq "east" && $lx >= $x2)} {
                lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set x_sum [expr {$x_sum + $lx}]
                set y_sum [expr {$y_sum + $ly}]
            }
        }
        if {[llength $far] == 0} continue
        set fx [expr {$x_sum / [llength $far]}]
        set fy [expr {$y_sum / [llength $far]}]
        # The straight line meets the lookup where its height at either edge
        # of the lookup lies within the lookup's height.
        set crosses 0
        foreach edge [list $x1 $x2] {
            set f [expr {($edge - $dx) / ($fx - $dx)}]
            set y [expr {$dy + $f * ($fy - $dy)}]
            if {$y > $y1 && $y < $y2} {
                set crosses 1
            }
        }
        if {!$crosses} continue
        if {($dy + $fy) / 2.0 >= ($y1 + $y2) / 2.0} {
            set row_y [expr {$y2 + $gap}]
        } else {
            set row_y [expr {$y1 - $gap}]
        }
        set points [lookup_detour_points [list [list $dx $dy] [list $dx $row_y] [list $fx $row_y] [list $fx $fy]] \
            $::lookup_detour_step]
        # The chain is built from the loads back to the driver, each new
        # buffer driving the input of the one after it.
        set loads $far
        foreach point [lreverse $points] {
            set name lookup_detour_$buffers
            set inst [insert_buffer -buffer_cell $::lookup_detour_buffer \
                -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] -load_pins $loads \
                -location $point -buffer_name $name -net_name $name]
            set loads [list [get_pins [get_full_name $inst]/A]]
            incr buffers
        }
        incr nets
    }
    utl::info FLW 90 "Nets across the lookup: $nets given $buffers buffers along the detour."
}

# Every repair of slew in the top's route and ECO stages is followed by the
# chains above, once the new buffers are legal.
if {[info commands stock_repair_design] eq ""} {
    rename repair_design stock_repair_design
    proc repair_design {args} {
        stock_repair_design {*}$args
        detailed_placement
        buffer_lookup_crossings
    }
}

# ------------------------------------------------------------------------------
# Reset budgets of the partitions
# ------------------------------------------------------------------------------

# A partition view times its rst_n pin against the partition's own first
# register, which leaves the top more than 400 ps, so no repair in the flow
# held the top to the reset budget: in signoff-02 the lookup's reset took
# 281.9 ps of its 250 ps budget at SS, through a BUFx2 at the end of a long
# wire. The partitions' sign-off constraints give rst_n 250 ps (lookup) and
# 310 ps (slice) from the partition's mean register arrival, which the top's
# registers are balanced to. The route and ECO stages therefore bound the
# data path into each partition's rst_n to its budget less
# route_budget_margin, counted without clock latency. The bound replaces the
# view's setup check on that pin, which it is tighter than, and takes the
# view's own setup time, which is negative (-35.4 ps for the lookup at SS,
# top-route-05), so the bound is set once, read back from the path's
# required time, and set again with that setup time taken out. These bounds
# are the flow's own and are not in the sign-off constraints.
set route_reset_budgets {mdf_lookup 250 mdf_slice 310}
set route_budget_margin 20

proc apply_reset_budgets {} {
    if {[info exists ::reset_budgets_applied]} return
    set ::reset_budgets_applied 1
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::route_reset_budgets $master]} continue
        set pin [get_pins [$inst getName]/rst_n]
        set bound [expr {[dict get $::route_reset_budgets $master] - $::route_budget_margin}]
        set_max_delay $bound -ignore_clock_latency -to $pin
        set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            utl::error FLW 92 "[get_full_name $pin]: no timed path to bound."
        }
        set required [expr {[[lindex $ends 0] data_required_time] * 1e12}]
        set setup [expr {$bound - $required}]
        set value $bound
        if {$setup < 0} {
            set value [expr {$bound + $setup}]
            set_max_delay $value -ignore_clock_latency -to $pin
        }
        utl::info FLW 91 [format "%s: data path bound to %.1f ps (budget %.0f less %.0f), view setup %.1f ps." \
            [get_full_name $pin] $bound [dict get $::route_reset_budgets $master] $::route_budget_margin $setup]
    }
}

# The bounds go in at the first timing repair, after the stage has read the
# flow constraints.
if {[info commands stock_repair_timing] eq ""} {
    rename repair_timing stock_repair_timing
    proc repair_timing {args} {
        apply_reset_budgets
        stock_repair_timing {*}$args
    }
}
