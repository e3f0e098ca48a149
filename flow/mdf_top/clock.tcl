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

# ------------------------------------------------------------------------------
# Unloaded buffers after the chains are threaded again
# ------------------------------------------------------------------------------

# The top keeps its module hierarchy, and removing an unloaded buffer from it
# left the timer a dangling pin, so repair_design stopped with signal 11. The
# top's unloaded buffers therefore stay, and are only counted.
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
# West branch over the lookup
# ------------------------------------------------------------------------------

# The branch runs west along the spine row and crosses the lookup on M8,
# which the partition leaves free, with buffers only where rows are free:
# midway to the lookup, in the lookup's east channel and in the west strip.
# Around the lookup it was 376 um of wire and five buffers, and its wire
# delay, which does not scale with the cells between SS and FF, set the
# spine's and the partitions' delay chains against it.
set lookup_channel_x [expr {($lookup_x2 + $west_x1) / 2.0}]
set strip_x          [expr {$lookup_x1 / 2.0}]
set points [list [list [expr {($channel_x + $lookup_channel_x) / 2.0}] $spine_y] \
                 [list $lookup_channel_x $spine_y] \
                 [list $strip_x $spine_y]]

set branch $tap
set index 0
foreach point $points {
    lassign $point x y
    set branch [clock_buffer clock_west_$index $cts_trunk_buffer $branch $west_sinks $x $y]
    incr index
}
set west_root $branch
utl::info FLW 71 "West branch: $index buffers."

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
repair_clock_nets
detailed_placement
