# ==============================================================================
# flat_timing.tcl : setup and hold across both levels, one corner
# ==============================================================================

set views    $::env(CHECK_VIEWS)
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set table    $::env(CHECK_TABLE)
set placed   [expr {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED) ne ""}]
set root     [file normalize [file dirname [info script]]/..]
set sdc      $root/constraints/mdf_top.$mode.sdc
set levels   {mdf_top mdf_lookup mdf_slice}

set name "flat_timing $mode $corner"
foreach path [list $sdc {*}[concat {*}[lmap level $levels {list [format $views $level].v [format $views $level].spef}]]] {
    if {![file exists $path]} {
        puts "FAIL $name: $path not found"
        exit 1
    }
}
if {$placed} {
    puts "$name: placed databases with estimated parasitics and ideal clocks"
}

# ------------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ------------------------------------------------------------------------------

source $root/flow/lib/kit.tcl
foreach tag $vt_tags {
    foreach lib [vt_liberty $tag $corner] {
        read_liberty $lib
    }
}
foreach master $sram_masters {
    read_liberty [sram_liberty $master]
}

read_verilog [format $views mdf_lookup].v
read_verilog [format $views mdf_slice].v
read_verilog [format $views mdf_top].v
link_design mdf_top

read_spef [format $views mdf_top].spef
set partitions {}
foreach level {mdf_lookup mdf_slice} {
    foreach cell [get_cells -filter "ref_name == $level"] {
        set instance [get_full_name $cell]
        read_spef -path $instance [format $views $level].spef
        lappend partitions $instance
    }
}
set partitions [lsort $partitions]

# ------------------------------------------------------------------------------
# Constraints of the top
# ------------------------------------------------------------------------------

if {!$placed} {
    set ::clock_tree_built 1
}
read_sdc $sdc

# ------------------------------------------------------------------------------
# Worst slack by instance
# ------------------------------------------------------------------------------

set row [format "%-6s %-6s %-4s" $mode $corner [expr {$placed ? "est" : "spef"}]]
set failures {}
foreach check {setup hold} property {slack_max slack_min} {
    set worst [dict create top Inf]
    foreach instance $partitions {
        dict set worst $instance Inf
    }
    foreach pin [sta::endpoints] {
        set slack [get_property $pin $property]
        if {$slack eq "" || $slack eq "Inf" || $slack eq "INF"} continue
        set owner top
        set pin_name [get_full_name $pin]
        foreach instance $partitions {
            if {[string match $instance/* $pin_name]} {
                set owner $instance
            }
        }
        if {$slack < [dict get $worst $owner]} {
            dict set worst $owner $slack
        }
    }
    puts "$name $check worst slack (ps)"
    dict for {owner slack} $worst {
        puts [format "  %-10s %10s" $owner [expr {$slack eq "Inf" ? "none" : [format %.1f $slack]}]]
        append row [format " %12s" [expr {$slack eq "Inf" ? "-" : [format %.1f $slack]}]]
        if {$slack ne "Inf" && $slack < 0} {
            lappend failures [format "%s %s %.1f ps" $check $owner $slack]
        }
    }
    report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -digits 1 -format full_clock_expanded
}

# ------------------------------------------------------------------------------
# Table and verdict
# ------------------------------------------------------------------------------

set header [format "%-6s %-6s %-4s" mode corner rc]
foreach check {setup hold} {
    foreach owner [concat top $partitions] {
        append header [format " %12s" "$check:[string map {u_ {}} $owner]"]
    }
}
set new [expr {![file exists $table]}]
set output [open $table a]
if {$new} {
    puts $output $header
}
puts $output $row
close $output

if {[llength $failures] > 0} {
    puts "FAIL $name: [join $failures {; }]"
    exit 1
}
puts "PASS $name"
