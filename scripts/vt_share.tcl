# ==============================================================================
# vt_share.tcl : SLVT share of the cells, per level and whole
# ==============================================================================

set build  $::env(CHECK_BUILD)
set stage  $::env(CHECK_STAGE)
set levels {mdf_top mdf_lookup mdf_slice}
set slvt_limit 28.0

puts "vt_share on $stage databases"
if {$stage ne "6_final"} {
    puts "  note: the final databases are not used, the figures are from $stage"
}

# ------------------------------------------------------------------------------
# Cells by flavour
# ------------------------------------------------------------------------------

set failures {}
set counts [dict create]
set slice_copies 0
foreach level $levels {
    set file $build/$level/$stage.odb
    if {![file exists $file]} {
        lappend failures "$file not found"
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]

    # Taps, fillers and decaps are physical only and are not counted.
    set total 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[$master getName] eq "mdf_slice"} {
                incr slice_copies
            }
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    odb::dbDatabase_destroy $db
    dict set counts $level [list $total $slvt]
}

# ------------------------------------------------------------------------------
# Shares
# ------------------------------------------------------------------------------

puts [format "  %-12s %8s %10s %8s %8s" level copies cells SLVT share]
proc share_line {name copies total slvt} {
    set share [expr {$total > 0 ? 100.0 * $slvt / $total : 0.0}]
    puts [format "  %-12s %8d %10d %8d %7.1f%%" $name $copies $total $slvt $share]
    if {$share > $::slvt_limit} {
        lappend ::failures [format "%s at %.1f %% SLVT" $name $share]
    }
}

set copies [dict create mdf_top 1 mdf_lookup 1 mdf_slice $slice_copies]
set whole_total 0
set whole_slvt  0
dict for {level figures} $counts {
    lassign $figures total slvt
    set weight [dict get $copies $level]
    share_line $level $weight $total $slvt
    incr whole_total [expr {$weight * $total}]
    incr whole_slvt  [expr {$weight * $slvt}]
}
if {[dict size $counts] == [llength $levels]} {
    if {$slice_copies != 4} {
        lappend failures "the top holds $slice_copies slices"
    }
    share_line design 1 $whole_total $whole_slvt
} else {
    lappend failures "no whole-design figure without every level"
}

if {[llength $failures] > 0} {
    puts "FAIL vt_share: [join $failures {; }] (limit $slvt_limit %)"
    exit 1
}
puts "PASS vt_share"
