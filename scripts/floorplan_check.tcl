# ==============================================================================
# floorplan_check.tcl : placed level against floorplan and scan targets
# ==============================================================================

set level      $::env(CHECK_LEVEL)
set database   $::env(CHECK_DB)
set floorplan  [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) \
                          : "[file dirname $database]/2_floorplan.odb"}]
set flow_dir   [file normalize [file dirname [info script]]/../flow]

foreach file [list $database $floorplan $flow_dir/$level/setup.tcl] {
    if {![file exists $file]} {
        puts "FAIL floorplan_check $level: $file not found"
        exit 1
    }
}
source $flow_dir/lib/kit.tcl
source $flow_dir/$level/setup.tcl

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

set utilization_target  53.0
set utilization_low     51.0
set utilization_high    55.0
set row_band_minimum    14.0
set link_band           16.0
set chain_count         8
set chain_balance       0.10

# The outline is only about 1.5:1, since trial synthesis sets the partition
# sizes that it is built from.
set aspect_low          1.4
set aspect_high         1.6

set signal_top_layer [dict create mdf_slice M6 mdf_lookup M6 mdf_top M7]

# Orientation by master and by the half of the level that the macro stands in
set macro_orientations [dict create \
    mdf_slice  {fakeram_256x128 {west MY east R0} fakeram_256x64 {west MY}} \
    mdf_lookup {fakeram7_256x34 {west MY} fakeram_256x128 {east R0}} \
    mdf_top    {mdf_slice {north R0 south MX} mdf_lookup {west R0}}]

# Pins that a macro turns towards the middle of the level
set facing_pins [dict create \
    fakeram_256x128 * fakeram_256x64 * fakeram7_256x34 * mdf_slice clk mdf_lookup clk]

# Port groups by edge
set pin_edges [dict create \
    mdf_slice  {south {clk rst_n scan_* slice_id* slot_* rd_* init_done queue_free*}
                east  {copy_*}} \
    mdf_lookup {west  {req_* rst_n init_done}
                east  {clk res_* rd_*}
                north {scan_*}} \
    mdf_top    {west  {desc_* resp_*}
                east  {copy_*}
                south {clk}
                north {rst_n scan_*}}]

# ------------------------------------------------------------------------------
# Findings
# ------------------------------------------------------------------------------

set failures {}

proc report {ok item text} {
    if {$ok} {
        puts [format "  ok    %-34s %s" $item $text]
    } else {
        puts [format "  FAIL  %-34s %s" $item $text]
        lappend ::failures $item
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc is_tap {inst} {
    return [string match TAPCELL* [[$inst getMaster] getName]]
}

# Area of a union of boxes {x1 y1 x2 y2}, over the grid of their edges
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
            set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) \
                                          * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

proc clip {box limit} {
    lassign $box x1 y1 x2 y2
    lassign $limit l1 b1 r1 t1
    return [list [expr {max($x1, $l1)}] [expr {max($y1, $b1)}] [expr {min($x2, $r1)}] [expr {min($y2, $t1)}]]
}

proc rect_of {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Macro boxes widened by the halo, and the hard blockages that the flow adds
proc keepouts {block halo core} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![is_macro $inst]} continue
        lassign [rect_of [$inst getBBox]] x1 y1 x2 y2
        lappend boxes [clip [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] \
                                  [expr {$x2 + $halo}] [expr {$y2 + $halo}]] $core]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        lappend boxes [clip [rect_of [$blockage getBBox]] $core]
    }
    return $boxes
}

# ------------------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------------------

puts "floorplan_check $level"
puts "  placed database     $database"
puts "  floorplan database  $floorplan"

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set block [[$floorplan_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set core  [rect_of [$block getCoreArea]]

# Taps are left out, as in the sizing of the outline.
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[is_macro $inst] || [is_tap $inst]} continue
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lassign $core core_x1 core_y1 core_x2 core_y2
set core_area    [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set keepout_area [union_area [keepouts $block $fp_halo $core]]
set free_area    [expr {$core_area - $keepout_area}]
set utilization  [expr {100.0 * $cell_area / $free_area}]

puts [format "  %-22s %10.1f um2" "std-cell area" $cell_area]
puts [format "  %-22s %10.1f um2" "core area" $core_area]
puts [format "  %-22s %10.1f um2" "macros, halos, cuts" $keepout_area]
puts [format "  %-22s %10.1f um2" "free area" $free_area]

# The outline is snapped up to whole sites and macro steps, which lowers the
# figure by up to a point. A second point either way covers the halo corners
# and pin channels, which the sizing counts only roughly.
if {$level_kind eq "partition"} {
    report [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
        utilization [format "%.1f %% (target %.0f %%, accepted %.0f to %.0f %%)" \
        $utilization $utilization_target $utilization_low $utilization_high]
} else {
    puts [format "  %-40s %.1f %% (the top has no target)" "utilization" $utilization]
}
odb::dbDatabase_destroy $floorplan_db

# ------------------------------------------------------------------------------
# Placed database
# ------------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [rect_of [$block getDieArea]]
set core  [rect_of [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_middle_x [expr {($die_x1 + $die_x2) / 2.0}]
set die_middle_y [expr {($die_y1 + $die_y2) / 2.0}]
if {$level_kind eq "top"} {
    set aspect [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
    report [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] outline \
        [format "%.1f x %.1f um, %.2f:1 east-west (accepted %.1f to %.1f)" \
        [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $aspect $aspect_low $aspect_high]
}
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

set macros {}
foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        lappend macros $inst
    }
}
report [expr {[llength $macros] > 0}] macros "[llength $macros] found"

# ------------------------------------------------------------------------------
# Macros: grid, outline, edge, orientation and pins
# ------------------------------------------------------------------------------

set epsilon 1e-6
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    lassign [rect_of $box] x1 y1 x2 y2

    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 \
                       && [$box xMax] % $grid == 0 && [$box yMax] % $grid == 0}]
    report $on_grid "grid $name" [format "origin (%.3f, %.3f)" $x1 $y1]

    # A side lies on the die edge or within the core.
    lassign $core core_x1 core_y1 core_x2 core_y2
    set inside [expr {($x1 == $die_x1 || $x1 >= $core_x1 - $epsilon) \
                      && ($y1 == $die_y1 || $y1 >= $core_y1 - $epsilon) \
                      && ($x2 == $die_x2 || $x2 <= $core_x2 + $epsilon) \
                      && ($y2 == $die_y2 || $y2 <= $core_y2 + $epsilon)}]
    report $inside "outline $name" [format "(%.3f, %.3f) to (%.3f, %.3f)" $x1 $y1 $x2 $y2]

    if {$level_kind eq "partition"} {
        set flush {}
        foreach {edge value limit} [list west $x1 $die_x1 south $y1 $die_y1 east $x2 $die_x2 north $y2 $die_y2] {
            if {abs($value - $limit) < $epsilon} {
                lappend flush $edge
            }
        }
        report [expr {[llength $flush] > 0}] "edge $name" "flush with [expr {[llength $flush] ? $flush : {no edge}}]"
    }

    # Orientation by the half that the macro stands in
    set x_middle [expr {($x1 + $x2) / 2.0}]
    set y_middle [expr {($y1 + $y2) / 2.0}]
    set expected [dict get $macro_orientations $level]
    if {![dict exists $expected $master]} {
        report 0 "orientation $name" "$master has no planned orientation"
        continue
    }
    set by_side [dict get $expected $master]
    if {[lindex $by_side 0] in {west east}} {
        set side [expr {$x_middle < $die_middle_x ? "west" : "east"}]
    } else {
        set side [expr {$y_middle < $die_middle_y ? "south" : "north"}]
    }
    if {![dict exists $by_side $side]} {
        report 0 "orientation $name" "$master stands in the $side half, where none is planned"
        continue
    }
    set orientation [$inst getOrient]
    report [expr {$orientation eq [dict get $by_side $side]}] "orientation $name" \
        "$orientation in the $side half (planned [dict get $by_side $side])"

    # The middle of the pins against the middle of the macro
    set pattern [dict get $facing_pins $master]
    set pin_x 0.0
    set pin_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {![string match $pattern [$mterm getName]]} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + [um [$pin_box xMin]] + [um [$pin_box xMax]]}]
        set pin_y [expr {$pin_y + [um [$pin_box yMin]] + [um [$pin_box yMax]]}]
        incr count 2
    }
    if {$count == 0} {
        report 0 "pins $name" "no signal pin matches $pattern"
        continue
    }
    set offset_x [expr {($pin_x / $count - $x_middle) / ($x2 - $x1)}]
    set offset_y [expr {($pin_y / $count - $y_middle) / ($y2 - $y1)}]
    if {abs($offset_x) >= abs($offset_y)} {
        set facing [expr {$offset_x < 0 ? "west" : "east"}]
        set towards [expr {$x_middle < $die_middle_x ? "east" : "west"}]
    } else {
        set facing [expr {$offset_y < 0 ? "south" : "north"}]
        set towards [expr {$y_middle < $die_middle_y ? "north" : "south"}]
    }
    report [expr {$facing eq $towards}] "pins $name" "face $facing (logic lies $towards)"
}

# ------------------------------------------------------------------------------
# Keep-outs and rows beside macros
# ------------------------------------------------------------------------------

set halo_boxes {}
foreach inst $macros {
    lassign [rect_of [$inst getBBox]] x1 y1 x2 y2
    lappend halo_boxes [list [$inst getName] [expr {$x1 - $fp_halo}] [expr {$y1 - $fp_halo}] \
        [expr {$x2 + $fp_halo}] [expr {$y2 + $fp_halo}]]
}

set intruders {}
foreach inst [$block getInsts] {
    if {[is_macro $inst]} continue
    lassign [rect_of [$inst getBBox]] x1 y1 x2 y2
    foreach halo $halo_boxes {
        lassign $halo macro h1 v1 h2 v2
        if {$x1 < $h2 - $epsilon && $x2 > $h1 + $epsilon && $y1 < $v2 - $epsilon && $y2 > $v1 + $epsilon} {
            lappend intruders "[$inst getName] in $macro"
        }
    }
}
report [expr {[llength $intruders] == 0}] keep-outs \
    "[llength $intruders] cells inside a halo of $fp_halo um [lrange $intruders 0 4]"

# Rows above and below each macro, from its halo to the first gap
set rows {}
foreach row [$block getRows] {
    lappend rows [rect_of [$row getBBox]]
}
lassign [lindex $rows 0] row_x1 row_y1 row_x2 row_y2
set row_height [expr {$row_y2 - $row_y1}]
foreach inst $macros {
    lassign [rect_of [$inst getBBox]] x1 y1 x2 y2
    foreach direction {below above} {
        set column {}
        foreach row $rows {
            lassign $row r1 s1 r2 s2
            if {$r2 <= $x1 + $epsilon || $r1 >= $x2 - $epsilon} continue
            if {$direction eq "below" && $s2 <= $y1 - $fp_halo + $epsilon} {
                lappend column [list $s1 $s2]
            } elseif {$direction eq "above" && $s1 >= $y2 + $fp_halo - $epsilon} {
                lappend column [list $s1 $s2]
            }
        }
        if {[llength $column] == 0} continue
        if {$direction eq "below"} {
            set column [lsort -real -decreasing -index 1 [lsort -unique $column]]
            set edge [expr {$y1 - $fp_halo}]
            if {$edge - [lindex $column 0 1] > $row_height + $epsilon} continue
            set reach [lindex $column 0 0]
            foreach span [lrange $column 1 end] {
                if {abs([lindex $span 1] - $reach) > $epsilon} break
                set reach [lindex $span 0]
            }
            set height [expr {[lindex $column 0 1] - $reach}]
        } else {
            set column [lsort -real -increasing -index 0 [lsort -unique $column]]
            set edge [expr {$y2 + $fp_halo}]
            if {[lindex $column 0 0] - $edge > $row_height + $epsilon} continue
            set reach [lindex $column 0 1]
            foreach span [lrange $column 1 end] {
                if {abs([lindex $span 0] - $reach) > $epsilon} break
                set reach [lindex $span 1]
            }
            set height [expr {$reach - [lindex $column 0 0]}]
        }
        report [expr {$height >= $row_band_minimum - $epsilon}] "rows $direction [$inst getName]" \
            [format "%.2f um (at least %.0f um)" $height $row_band_minimum]
    }
}

# ------------------------------------------------------------------------------
# Pin sides and layers
# ------------------------------------------------------------------------------

set top_layer   [dict get $signal_top_layer $level]
set top_number  [[$tech findLayer $top_layer] getRoutingLevel]
set misplaced   {}
set off_band    {}
set high_pins   {}
set unassigned  {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set planned ""
    dict for {edge patterns} [dict get $pin_edges $level] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned $edge
            }
        }
    }
    if {$planned eq ""} {
        lappend unassigned $name
        continue
    }
    set box [$bterm getBBox]
    lassign [rect_of $box] x1 y1 x2 y2
    if {abs($x1 - $die_x1) < $epsilon} {
        set edge west
    } elseif {abs($x2 - $die_x2) < $epsilon} {
        set edge east
    } elseif {abs($y1 - $die_y1) < $epsilon} {
        set edge south
    } elseif {abs($y2 - $die_y2) < $epsilon} {
        set edge north
    } else {
        set edge inside
    }
    if {$edge ne $planned} {
        lappend misplaced "$name ($edge, planned $planned)"
    }

    # The slice's copy link stays in the band nearest the spine.
    if {$level eq "mdf_slice" && [string match copy_* $name] && $y2 - $die_y1 > $link_band + $epsilon} {
        lappend off_band [format "%s (%.2f um)" $name [expr {$y2 - $die_y1}]]
    }

    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
                lappend high_pins "$name ([$layer getName])"
            }
        }
    }
}
report [expr {[llength $unassigned] == 0}] "pin groups" \
    "[llength $unassigned] ports in no planned group [lrange $unassigned 0 4]"
report [expr {[llength $misplaced] == 0}] "pin sides" \
    "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
if {$level eq "mdf_slice"} {
    report [expr {[llength $off_band] == 0}] "copy link band" \
        "[llength $off_band] copy-link ports beyond $link_band um from the spine edge [lrange $off_band 0 4]"
}
report [expr {[llength $high_pins] == 0}] "pin layers" \
    "[llength $high_pins] ports above $top_layer [lrange $high_pins 0 4]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The flow's setting comes from the level's route settings. The database holds
# one only from global routing on, and before that it spans every layer.
set route_settings $flow_dir/$level/route.tcl
if {![file exists $route_settings]} {
    report 0 "routing layers" "$route_settings not found (signals planned up to $top_layer)"
} else {
    source $route_settings
    foreach {kind layers} [list signal $route_signal_layers clock $route_clock_layers] {
        lassign [split $layers -] bottom top
        report [expr {$top eq $top_layer}] "routing layers $kind" "flow $bottom to $top (planned up to $top_layer)"
    }
}
set max_level [$block getMaxRoutingLayer]
if {$max_level >= 1 && $max_level < [$tech getRoutingLayerCount]} {
    report [expr {$max_level == $top_number}] "routing layers database" \
        "up to [[$tech findRoutingLayer $max_level] getName] (planned up to $top_layer)"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_flop {inst} {
    return [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]
}

# Scan inputs and the scan_out port that a net reaches through buffers and inverters
proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[is_flop $inst]} {
            if {$pin eq "SI"} {
                lappend sinks [list flop $inst]
            }
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend sinks {*}[scan_sinks [$output getNet]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend sinks [list port [$bterm getName]]
        }
    }
    return $sinks
}

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in  "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set port [$block findBTerm $scan_in]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        report 0 "chain $chain" "$scan_in not found"
        continue
    }
    set net [$port getNet]
    set length 0
    set ending ""
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            set ending "[llength $sinks] scan loads after $length flops"
            break
        }
        lassign [lindex $sinks 0] kind sink
        if {$kind eq "port"} {
            set ending $sink
            break
        }
        if {[dict exists $on_chain [$sink getName]]} {
            set ending "a loop at [$sink getName]"
            break
        }
        dict set on_chain [$sink getName] $chain
        incr length
        set net [[$sink findITerm QN] getNet]
        if {$net eq "NULL"} {
            set ending "an open QN at [$sink getName]"
            break
        }
    }
    lappend lengths $length
    report [expr {$ending eq $scan_out}] "chain $chain" "$scan_in to $ending, $length flops"
}

set flops 0
set missing {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
        lappend missing [$inst getName]
    }
}
report [expr {[llength $missing] == 0}] "flops on chains" \
    "[dict size $on_chain] of $flops flops [lrange $missing 0 4]"

if {[llength $lengths] == $chain_count} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    report [expr {$shortest > 0 && $longest <= (1.0 + $chain_balance) * $shortest}] "chain balance" \
        "$shortest to $longest flops (within [expr {round(100 * $chain_balance)}] %)"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures] > 0} {
    puts "FAIL floorplan_check $level: [llength $failures] items ([join $failures {, }])"
    exit 1
}
puts "PASS floorplan_check $level"
