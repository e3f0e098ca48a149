# ==============================================================================
# floorplan.tcl : netlist to floorplan with scan flops and grid
# ==============================================================================

set session_netlist 1
source $::env(FLOW_DIR)/lib/session.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/constraints.tcl

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

scan_swap scan_en

# ------------------------------------------------------------------------------
# Outline, macros, pins and taps
# ------------------------------------------------------------------------------

proc std_cells {} {
    set area 0.0
    set count 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
    }
    return [list $count $area]
}

# Macros of one master, by instance name
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# A macro that meets the die edge stands past the core margin, where
# place_macro refuses it, so it is placed on the database.
proc place_macro_at {name x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 15 [format "%s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Rows are removed over a channel between macros, so neither cells nor taps
# go there and the macro pins that face it keep their routing tracks.
proc cut_rows_in {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set left   [expr {round($x1 * $dbu)}]
    set right  [expr {round($x2 * $dbu)}]
    set bottom [expr {round($y1 * $dbu)}]
    set top    [expr {round($y2 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
        if {[$box xMax] <= $left || [$box xMin] >= $right} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x [$box xMin]
        set row_y [$box yMin]
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($left - $row_x) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_x [expr {$row_x + int(ceil(double($right - $row_x) / $site_width)) * $site_width}]
        set east_sites [expr {($row_end - $east_x) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
        }
    }
    odb::dbBlockage_create $block $left $bottom $right $top
}

lassign [std_cells] cell_count cell_area
source $flow_dir/$::env(FLOW_LEVEL)/floorplan.tcl

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source $flow_dir/lib/pdn_$level_kind.tcl

# ------------------------------------------------------------------------------
# Pins, inside the regions that the level set
# ------------------------------------------------------------------------------

place_pins -hor_layers [lindex $fp_pin_layers 0] -ver_layers [lindex $fp_pin_layers 1] \
    -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Utilization and database
# ------------------------------------------------------------------------------

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set free_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set report [open $build/reports/floorplan.txt w]
puts $report [format "%-28s %10d" "std cells from synthesis" $cell_count]
puts $report [format "%-28s %10.1f um2" "std cells after scan swap" $cell_area]
puts $report [format "%-28s %10.1f um2" "row area" $free_area]
puts $report [format "%-28s %10.1f %%" "utilization" [expr {100.0 * $cell_area / $free_area}]]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/2_floorplan.odb
