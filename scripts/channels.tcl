# ==============================================================================
# channels.tcl : top channels between partitions and partition utilization
# ==============================================================================

set build   $::env(CHECK_BUILD)
set stage   $::env(CHECK_STAGE)
set channel_limit 12.0

puts "channels on $stage databases"
set failures {}
foreach level {mdf_top mdf_lookup mdf_slice} {
    if {![file exists $build/$level/$stage.odb]} {
        puts "FAIL channels: $build/$level/$stage.odb not found"
        exit 1
    }
}

proc open_block {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [list $db [[$db getChip] getBlock]]
}

proc um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Std-cell area over the row area, taps and fillers left out
proc utilization {block} {
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set cells [expr {$cells + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [um $block [$box dx]] * [um $block [$box dy]]}]
    }
    return [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
}

# ------------------------------------------------------------------------------
# Partitions in the top
# ------------------------------------------------------------------------------

lassign [open_block $build/mdf_top/$stage.odb] top_db top
set partitions {}
foreach inst [$top getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [[$inst getMaster] getName] \
        [um $top [$box xMin]] [um $top [$box yMin]] [um $top [$box xMax]] [um $top [$box yMax]]]
}
if {[llength $partitions] != 5} {
    lappend failures "[llength $partitions] partitions in the top, not 5"
}

# ------------------------------------------------------------------------------
# Gaps between neighbours
# ------------------------------------------------------------------------------

# Neighbours side by side, east-west, are joined by a plain channel. Those one
# above the other are the slice rows across the spine, which holds logic and
# has no limit of its own.
puts [format "  %-10s %-10s %-8s %8s" from to kind gap]
foreach west $partitions {
    lassign $west west_name west_master w1 s1 w2 s2
    foreach east $partitions {
        lassign $east east_name east_master e1 t1 e2 t2
        if {$west_name eq $east_name} continue
        set overlap_y [expr {min($s2, $t2) - max($s1, $t1)}]
        set overlap_x [expr {min($w2, $e2) - max($w1, $e1)}]
        if {$overlap_y > 0 && $e1 >= $w2} {
            set gap [expr {$e1 - $w2}]
            set kind channel
        } elseif {$overlap_x > 0 && $t1 >= $s2} {
            set gap [expr {$t1 - $s2}]
            set kind spine
        } else {
            continue
        }

        # Only the nearest neighbour on that side counts.
        set nearest 1
        foreach other $partitions {
            lassign $other other_name other_master o1 p1 o2 p2
            if {$other_name in [list $west_name $east_name]} continue
            if {$kind eq "channel" && $o1 >= $w2 && $o2 <= $e1 && min($p2, $s2, $t2) > max($p1, $s1, $t1)} {
                set nearest 0
            }
            if {$kind eq "spine" && $p1 >= $s2 && $p2 <= $t1 && min($o2, $w2, $e2) > max($o1, $w1, $e1)} {
                set nearest 0
            }
        }
        if {!$nearest} continue
        puts [format "  %-10s %-10s %-8s %7.2f um" $west_name $east_name $kind $gap]
        if {$kind eq "channel" && $gap > $channel_limit} {
            lappend failures [format "%s to %s %.2f um" $west_name $east_name $gap]
        }
    }
}

# ------------------------------------------------------------------------------
# Utilization of each level
# ------------------------------------------------------------------------------

puts [format "  %-10s %-10s %12s" instance level utilization]
puts [format "  %-10s %-10s %11.1f%%" top mdf_top [utilization $top]]
odb::dbDatabase_destroy $top_db
foreach level {mdf_lookup mdf_slice} {
    lassign [open_block $build/$level/$stage.odb] db block
    set figure [utilization $block]
    foreach partition $partitions {
        if {[lindex $partition 1] eq $level} {
            puts [format "  %-10s %-10s %11.1f%%" [lindex $partition 0] $level $figure]
        }
    }
    odb::dbDatabase_destroy $db
}

if {[llength $failures] > 0} {
    puts "FAIL channels: [join $failures {; }] (limit $channel_limit um)"
    exit 1
}
puts "PASS channels"
