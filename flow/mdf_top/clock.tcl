# ==============================================================================
# clock.tcl : mdf_top trunk, spine tap and west branch
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set cts_trunk_buffer     BUFx16f_ASAP7_75t_L
set cts_port_buffer      BUFx8_ASAP7_75t_L
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size     20
set cts_cluster_diameter 50
set cts_delay_buffer     BUFx4_ASAP7_75t_L
set cts_local_tree       {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L 6 8}
set cts_setup_margin     0
set cts_hold_margin      15
set scan_tail_window     10.0

# ------------------------------------------------------------------------------
# Unloaded buffers after the chains are threaded again
# ------------------------------------------------------------------------------

# The top keeps its module hierarchy, and removing an unloaded buffer from it
# by odb left the timer a dangling pin, so repair_design stopped with signal
# 11. The top's unloaded buffers are counted here and taken out by the ECO
# stage with remove_buffers.
proc remove_dead_buffers {} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
                break
            }
        }
        if {!$loaded} {
            incr kept
        }
    }
    utl::warn FLW 44 "Kept $kept buffers without a load in the top."
}

# ------------------------------------------------------------------------------
# Partitions and pins
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_um {box} {
    set dbu $::dbu
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

lassign [box_um [[$block findInst u_lookup] getBBox]] lookup_x1 lookup_y1 lookup_x2 lookup_y2
lassign [box_um [[$block findInst u_slice0] getBBox]] west_x1 north_y1 west_x2 north_y2
lassign [box_um [[$block findInst u_slice2] getBBox]] west_x1 south_y1 west_x2 south_y2
lassign [box_um [[$block findInst u_slice1] getBBox]] east_x1 north_y1 east_x2 north_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

set clock_port [$block findBTerm clk]
set channel_x [expr {($west_x2 + $east_x1) / 2.0}]
set spine_y   [expr {($south_y2 + $north_y1) / 2.0}]

# ------------------------------------------------------------------------------
# Sinks by region
# ------------------------------------------------------------------------------

# Top sinks west of the lookup's east edge (the west strip and the regions
# above and below the lookup) hang on the west branch, the rest on the spine.
# The reset synchronizer in the lookup's east channel is a spine sink, since a
# leaf of the west branch would reach it on a long wire.
set partition_pins {}
set west_sinks {}
set spine_sinks {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend partition_pins $pin
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < $lookup_x2 * $dbu} {
        lappend west_sinks $pin
    } else {
        lappend spine_sinks $pin
    }
}
utl::info FLW 70 "Clock sinks: [llength $partition_pins] partitions, [llength $spine_sinks] spine, [llength $west_sinks] west."

# insert_buffer appends a number to the names that it is given, so the
# output net's own name is handed back.
proc clock_buffer {name cell net pins x y} {
    set inst [insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name]
    set ::clock_buffers($name) [get_full_name $inst]
    return [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]]
}

# ------------------------------------------------------------------------------
# Trunk north in the channel between the slice columns
# ------------------------------------------------------------------------------

set all_sinks [concat $partition_pins $spine_sinks $west_sinks]
set trunk [clock_buffer clock_trunk_0 $cts_trunk_buffer clk $all_sinks $channel_x [expr {$core_y1 + 2.0}]]
set trunk [clock_buffer clock_trunk_1 $cts_trunk_buffer $trunk $all_sinks $channel_x [expr {($core_y1 + $spine_y) / 2.0}]]
set tap   [clock_buffer clock_tap $cts_trunk_buffer $trunk $all_sinks $channel_x $spine_y]

# ------------------------------------------------------------------------------
# Partition clock ports
# ------------------------------------------------------------------------------

foreach pin $partition_pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    # Each port buffer stands in the spine, two microns off the pin.
    if {$y > $spine_y + 1.0} {
        set y [expr {$y - 2.0}]
    } elseif {$y < $spine_y - 1.0} {
        set y [expr {$y + 2.0}]
    } else {
        set x [expr {$x + 2.0}]
    }
    set instance [[$iterm getInst] getName]
    clock_buffer clock_port_$instance $cts_port_buffer $tap [list $pin] $x $y
}

# ------------------------------------------------------------------------------
# Spine registers
# ------------------------------------------------------------------------------

set spine_root [clock_buffer clock_spine $cts_root_buffer $tap $spine_sinks $channel_x $spine_y]

# ------------------------------------------------------------------------------
# West branch round the lookup
# ------------------------------------------------------------------------------

# The specification's top layer is M7, and the lookup takes every layer up to
# M6, so no horizontal wire of the top may cross it. The branch runs from the
# tap west along the spine row to the lookup's east channel, north or south in
# that channel round the lookup's nearer corner, through the free top region
# beside the lookup, and ends at the centroid of its sinks. It is one path,
# so that the strip's registers share it to the root. Its buffers stand
# evenly along the path, at most cts_branch_step apart, so that the branch,
# like the partitions' trees and the delay chains that it is balanced
# against, is made mostly of cell delay and scales with them from SS to FF.
set cts_branch_step 80.0
set lookup_channel_x [expr {($lookup_x2 + $west_x1) / 2.0}]

# Points every step along a path of corner points, the last corner included
proc path_points {corners step} {
    set length 0.0
    set legs {}
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        lappend legs [list $x1 $y1 $x2 $y2 $leg]
        set length [expr {$length + $leg}]
    }
    set count [expr {max(1, int(ceil($length / $step)))}]
    set spacing [expr {$length / $count}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        set distance [expr {$i * $spacing}]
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
    return [list $length $points]
}

set x_sum 0.0
set y_sum 0.0
foreach pin $west_sinks {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set x_sum [expr {$x_sum + double($x) / $dbu}]
    set y_sum [expr {$y_sum + double($y) / $dbu}]
}
set root_x [expr {$x_sum / max(1, [llength $west_sinks])}]
set root_y [expr {$y_sum / max(1, [llength $west_sinks])}]

# The leg past the lookup keeps 3 um off its edge, on the side of the sinks.
if {$root_y >= $spine_y} {
    set side north
    set leg_y [expr {max($root_y, $lookup_y2 + 3.0)}]
} else {
    set side south
    set leg_y [expr {min($root_y, $lookup_y1 - 3.0)}]
}
if {$root_x > $lookup_x1 - 3.0 && $root_x < $lookup_x2 + 3.0} {
    set root_y $leg_y
}
set corners [list [list $channel_x $spine_y] [list $lookup_channel_x $spine_y] \
                  [list $lookup_channel_x $leg_y] [list $root_x $leg_y] [list $root_x $root_y]]
lassign [path_points $corners $cts_branch_step] branch_length points
set branch $tap
set index 0
foreach point $points {
    lassign $point x y
    set branch [clock_buffer clock_west_$index $cts_trunk_buffer $branch $west_sinks $x $y]
    incr index
}
set west_root $branch
utl::info FLW 71 [format "West branch: %d sinks, %.1f um round the %s corner, %d buffers, root at (%.1f, %.1f) um." \
    [llength $west_sinks] $branch_length $side $index $root_x $root_y]

# ------------------------------------------------------------------------------
# Local trees under the spine and west roots
# ------------------------------------------------------------------------------

# The tree builder skips a net that a buffer already drives (CTS-0105), so the
# sinks on the two roots, the clock gates among them, get buffers by location.
fanout_tree $spine_root {*}$cts_local_tree
fanout_tree $west_root {*}$cts_local_tree

# ------------------------------------------------------------------------------
# Register trees below the spine and west roots
# ------------------------------------------------------------------------------

# The tree builder gets the two root nets and every gated net below them.
# Left out, a gated net would get no tree, and the trunk would be buffered
# again if the port net were given.
set tree_nets [list $spine_root $west_root]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        lappend tree_nets [$gated getName]
    }
}

# The names go in as one plain string, since the tree builder reads a Tcl
# list's braces round an escaped name as part of the name (CTS-0056).
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets -dont_use_dummy_load

# ------------------------------------------------------------------------------
# Top registers balanced to the partitions' mean arrival
# ------------------------------------------------------------------------------

proc top_flops_in {region} {
    set pins {}
    foreach pin [flop_clock_pins] {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        set west [expr {$x < $::lookup_x2 * $::dbu}]
        if {($region eq "west") == $west} {
            lappend pins $pin
        }
    }
    return $pins
}

# The spine and west roots take the bulk of the delay, and the gates and
# leaves below them are then evened out to the same target.
remove_tree_delay_buffers
estimate_parasitics -placement
set partition_target [partition_mean_arrival $partition_pins]
set west_mean [mean_late_arrival [top_flops_in west]]
utl::info FLW 72 [format "Partition mean register arrival %.1f ps, west strip %.1f ps." \
    $partition_target $west_mean]

# When the west strip's registers come later than the partitions', the
# partition ports are delayed to meet them.
set target [expr {max($partition_target, $west_mean)}]
foreach pin $partition_pins {
    set instance [[[sta::sta_to_db_pin $pin] getInst] getName]
    set master [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
    delay_branch [get_pins $clock_buffers(clock_port_$instance)/A] [list $pin] \
        [expr {$target - [view_clock_latency $master]}] $cts_delay_buffer
}
delay_branch [get_pins $clock_buffers(clock_spine)/A] [top_flops_in spine] $target $cts_delay_buffer
delay_branch [get_pins $clock_buffers(clock_west_0)/A] [top_flops_in west] $target $cts_delay_buffer
balance_clock_branches $target $cts_delay_buffer

# ------------------------------------------------------------------------------
# Clock gates enabled from a slice's return outputs
# ------------------------------------------------------------------------------

# The slice's return budget, 200 ps from the slice's mean register arrival,
# covers the wire to the response collector's read gates, the gate's enable
# setup and the gate's clock coming ahead of its registers. In signoff-02 the
# read gates took their clocks at 312 to 340 ps and their registers at 425 to
# 436 ps at SS, against 415 to 440 ps for the slices' mean, and the top used
# 204.5 and 202.9 ps of the budget at u_slice1 and u_slice3, with the wire
# 1.4 ps of it. Each gate whose enable comes from a slice output, straight or
# through buffers, therefore gets one more delay buffer on its clock pin,
# about 25 ps at SS, which takes its registers as much later, within the
# slices' own spread (389 to 460 ps at SS in signoff-02).
proc enable_source {inst} {
    set net [[$inst findITerm ENA] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} {
            return [$master getName]
        }
        if {![string match BUF* [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set return_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[enable_source $inst] ne "mdf_slice"} continue
    set pin [get_pins [$inst getName]/CLK]
    lassign [$inst getLocation] x y
    set name [string map {\\ "" / _ . _ \[ _ \] _} [$inst getName]]_return_delay
    insert_buffer -buffer_cell $cts_delay_buffer -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins [list $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name $name
    incr return_gates
}
utl::info FLW 73 "Clock gates enabled from a slice output: $return_gates given one more delay buffer."
repair_clock_nets
detailed_placement
