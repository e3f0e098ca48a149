# ==============================================================================
# scan.tcl : scan flop swap and chain stitching by odb
# ==============================================================================

# scan_replace crashes on this kit, so the swap is done on the database. Each
# flop is rebuilt under its own name with its scan twin, and SE goes to scan_en.
proc scan_swap {scan_enable} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} {
        utl::error FLW 10 "Scan enable net $scan_enable not found."
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> base vt]} {
            continue
        }
        set twin [$db findMaster [dict get $::scan_twin $base]_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set origin [$inst getOrigin]
        $inst rename ${name}_plain
        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        incr swapped
    }

    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        foreach pattern $::no_scan_twin {
            if {[string match $pattern $name]} {
                utl::error FLW 11 "[$inst getName] is a $name, which has no scan twin."
            }
        }
    }
    utl::info FLW 12 "Swapped $swapped flops for their scan twins."
    return $swapped
}

# Flops of one chain in a serpentine over rows of the given height
proc scan_order {flops row_pitch} {
    set rows {}
    foreach inst $flops {
        set box [$inst getBBox]
        set row [expr {int([$box yMin] / $row_pitch)}]
        dict lappend rows $row [list [$box xMin] $inst]
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set members [lsort -integer -index 0 [dict get $rows $row]]
        if {!$forward} {
            set members [lreverse $members]
        }
        foreach member $members {
            lappend order [lindex $member 1]
        }
        set forward [expr {!$forward}]
    }
    return $order
}

# Flops whose D a net reaches, through at most depth inverters or buffers.
# Synthesis puts an inverter behind the QN of a synchronizer stage.
proc flops_fed_by {net depth} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$inst findITerm SI] ne "NULL"} {
            if {$pin eq "D"} {
                lappend flops $inst
            }
            continue
        }
        if {$depth > 0 && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend flops {*}[flops_fed_by $output [expr {$depth - 1}]]
            }
        }
    }
    return $flops
}

# Chains by location: flops are cut into equal vertical strips, west to east,
# and strip k is chain k, threaded up and down its rows. A synchronizer's first
# stage travels with the flop that it feeds, so no chain ends on it.
proc scan_stitch {chain_count scan_in scan_out sync_first_stages} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set flops {}
    set pairs {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        set name [$inst getName]
        set first 0
        foreach pattern $sync_first_stages {
            if {[string match $pattern $name]} { set first 1 }
        }
        if {$first} {
            set next [flops_fed_by [[$inst findITerm QN] getNet] 4]
            if {[llength $next] != 1} {
                utl::error FLW 13 "Synchronizer stage $name feeds [llength $next] flops."
            }
            dict set pairs [lindex $next 0] $inst
            continue
        }
        lappend flops [list [[$inst getBBox] xMin] $inst]
    }

    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip {}
        foreach member [lrange $flops $first $last] {
            lappend strip [lindex $member 1]
        }
        set ordered {}
        foreach inst [scan_order $strip [expr {10.0 * $dbu}]] {
            if {[dict exists $pairs $inst]} {
                lappend ordered [dict get $pairs $inst]
            }
            lappend ordered $inst
        }
        lappend chains $ordered
    }

    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lindex $chains $chain]
        set in_port  [$block findBTerm "$scan_in\[$chain\]"]
        set out_port [$block findBTerm "$scan_out\[$chain\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            utl::error FLW 14 "Scan port $scan_in\[$chain\] or $scan_out\[$chain\] not found."
        }

        # Negative-edge flops lead, so every bit crosses one edge per shift.
        set falling {}
        set rising {}
        foreach inst $members {
            if {[string match SDFL* [[$inst getMaster] getName]]} {
                lappend falling $inst
            } else {
                lappend rising $inst
            }
        }
        set members [concat $falling $rising]

        set source_net [$in_port getNet]
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $source_net
            set source_net [[$inst findITerm QN] getNet]
        }

        # scan_out comes from the RTL tied low. The port leaves the tie net for
        # the last flop's output net, and the tie and its buffers go, or the
        # netlist drives the port twice.
        set tie_net [$out_port getNet]
        $out_port disconnect
        $out_port connect $source_net
        remove_unloaded $tie_net
        lappend lengths [llength $members]
    }
    return $lengths
}

# A net that feeds nothing, with the cells that drive only it, back to the tie
proc remove_unloaded {net} {
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]] > 0} return
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

# Items {x y payload} in groups of at most size, by median cuts on the wider axis
proc split_by_location {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_span >= $y_span ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_by_location [lrange $sorted $half end] $size]]
}

# Buffer tree on a net of many scattered loads. repair_design chains its
# buffers along such a net (scan_en to every SE pin came out 30 buffers deep),
# so the loads are cut into local groups, each with a buffer at its centre,
# and the buffers are grouped again up to the driver.
proc fanout_tree {net_name leaf_cell branch_cell leaf_size branch_size} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set level 0
    set cell $leaf_cell
    set size $leaf_size
    while {$level == 0 || [llength [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]] > $branch_size} {
        set nodes {}
        foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
            set iterm [sta::sta_to_db_pin $pin]
            # A partition's pin joins the tree at the branch level, since it
            # stands apart from the flops and carries its own wire load.
            if {$level == 0 && [[[$iterm getInst] getMaster] isBlock]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend nodes [list [expr {int($x)}] [expr {int($y)}] $pin]
        }
        set index 0
        foreach group [split_by_location $nodes $size] {
            set x_sum 0
            set y_sum 0
            set pins {}
            foreach node $group {
                lassign $node x y pin
                incr x_sum $x
                incr y_sum $y
                lappend pins $pin
            }
            set count [llength $group]
            set location [list [expr {double($x_sum) / $count / $dbu}] [expr {double($y_sum) / $count / $dbu}]]
            set name ${net_name}_tree_${level}_$index
            insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins \
                -location $location -buffer_name $name -net_name ${name}_net
            incr index
        }
        set cell $branch_cell
        set size $branch_size
        incr level
    }
    utl::info FLW 16 "Buffer tree on $net_name: $level levels."
}

# ------------------------------------------------------------------------------
# Chains again once the clock tree stands
# ------------------------------------------------------------------------------

# Flops of one chain from its scan input, through buffers, and the net that
# feeds the first SI
proc scan_chain_members {in_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_port] getNet]
    set head ""
    set members {}
    while {1} {
        set next ""
        set pending [list $net]
        while {[llength $pending] > 0 && $next eq ""} {
            set current [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                    set si_net $current
                    break
                }
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} break
        if {$head eq ""} {
            set head $si_net
        }
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
    return [list $head $members]
}

# The pin that takes the chain's end to scan_out: the input of the port's own
# buffer, or the port itself. A buffer further back can also drive functional
# loads, so it is never the one that is moved.
proc scan_chain_tail {out_port} {
    set bterm [[ord::get_db_block] findBTerm $out_port]
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$driver ne "NULL" && $loads == 0 && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] findITerm A]
    }
    return $bterm
}

# The chain order with its first and last groups near the level's median
# arrival. The flop at a chain's head is a port register of scan_in and the
# flop at its end one of scan_out, and the clock-port check counts both from
# the mean of the level's port registers. Where the group that ends the chain
# is later than the median by more than the window, the group nearest the
# median of the same clock edge moves to the end; where the group that starts
# it is, the nearest other group of that edge moves to the front. A walk down
# the clock tree (scan_tree_group_order) starts a chain on its latest group
# and ends it on its earliest, so with the walk a group that is earlier than
# the median by more than the window moves too. Inside a moved group the
# later clock still goes first.
proc scan_end_groups {ordered groups pairs window chain} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lappend arrivals [late_arrival [get_pins [$inst getName]/CLK]]
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    set head [lindex $ordered 0]
    if {[dict exists $pairs $head]} {
        # A first stage goes ahead of its flop, which sets the group.
        foreach {flop first} $pairs {
            if {$first eq $head} {
                set head $flop
            }
        }
    }
    set tail [lindex $ordered end]
    set head_key {}
    set tail_key {}
    dict for {key items} $groups {
        set sum 0.0
        foreach item $items {
            set sum [expr {$sum + [lindex $item 0]}]
            if {[lindex $item 3] eq $tail} {
                set tail_key $key
            }
            if {[lindex $item 3] eq $head} {
                set head_key $key
            }
        }
        set mean($key) [expr {$sum / [llength $items]}]
    }

    # The group of one edge nearest the median, other than those given
    proc scan_nearest_group {groups edge skip median means} {
        upvar $means mean
        set best_key {}
        set best_distance Inf
        dict for {key items} $groups {
            if {[lindex $key 0] != $edge || $key in $skip} continue
            set distance [expr {abs($mean($key) - $median)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_key $key
            }
        }
        return $best_key
    }
    proc scan_group_order {groups key pairs} {
        set moved {}
        foreach item [lsort -real -decreasing -index 0 [dict get $groups $key]] {
            set inst [lindex $item 3]
            if {[dict exists $pairs $inst]} {
                lappend moved [dict get $pairs $inst]
            }
            lappend moved $inst
        }
        return $moved
    }
    proc scan_without {ordered moved} {
        set kept {}
        foreach inst $ordered {
            if {$inst ni $moved} {
                lappend kept $inst
            }
        }
        return $kept
    }

    set end_key $tail_key
    # The walk down the tree ends a chain on its earliest group, so an early
    # end counts only there.
    set early [expr {[info exists ::scan_group_order] && $::scan_group_order in {tree tree_near}}]
    proc scan_off_median {mean median window early} {
        return [expr {$mean - $median > $window || ($early && $median - $mean > $window)}]
    }
    if {$tail_key ne "" && [scan_off_median $mean($tail_key) $median $window $early]} {
        set best_key [scan_nearest_group $groups [lindex $tail_key 0] {} $median mean]
        if {$best_key ne "" && $best_key ne $tail_key} {
            set moved [scan_group_order $groups $best_key $pairs]
            set ordered [concat [scan_without $ordered $moved] $moved]
            set end_key $best_key
            utl::info FLW 45 [format "Chain %d ends on %s (%.1f ps) instead of %s (%.1f ps), median %.1f ps." \
                $chain [lindex $best_key 1] $mean($best_key) [lindex $tail_key 1] $mean($tail_key) $median]
        }
    }
    if {$head_key ne "" && $head_key ne $end_key && [scan_off_median $mean($head_key) $median $window $early]} {
        set best_key [scan_nearest_group $groups [lindex $head_key 0] [list $end_key] $median mean]
        if {$best_key ne "" && $best_key ne $head_key} {
            set moved [scan_group_order $groups $best_key $pairs]
            set ordered [concat $moved [scan_without $ordered $moved]]
            utl::info FLW 100 [format "Chain %d starts on %s (%.1f ps) instead of %s (%.1f ps), median %.1f ps." \
                $chain [lindex $best_key 1] $mean($best_key) [lindex $head_key 1] $mean($head_key) $median]
        }
    }
    return $ordered
}

# The clock net one level nearer the root: the net at the clock input of the
# net's driver, through buffers, inverters and clock gates, or "" at a port,
# a block pin or any other driver.
proc scan_clock_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
        return ""
    }
    set name [$master getName]
    if {[string match ICG* $name]} {
        set input [[$driver getInst] findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        set input [[$driver getInst] findITerm A]
    } else {
        return ""
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
    }
    return [$input getNet]
}

# The groups of one edge in the order of a walk down the clock tree. Each
# tree net's own flops and the subtrees below it are visited latest mean
# arrival first, so that consecutive groups share their clock path as far
# down the tree as the chain's groups allow. A hop between two groups then
# differs in its clock path only below their last common net, whose delay
# the timer counts once (clock reconvergence pessimism removal), and the
# hop goes from a later subtree to an earlier one.
proc scan_tree_group_order {groups edge} {
    # Each group's path of nets from the root
    set ::scan_walk_x [dict create]
    set ::scan_walk_y [dict create]
    set children [dict create]
    set weight [dict create]
    set sum [dict create]
    set roots {}
    dict for {key items} $groups {
        if {[lindex $key 0] != $edge} continue
        set net [[ord::get_db_block] findNet [lindex $key 1]]
        set path [list [list group $key]]
        set seen {}
        while {$net ne "NULL" && $net ne ""} {
            set name [$net getName]
            if {$name in $seen} break
            lappend seen $name
            set path [linsert $path 0 [list net $name]]
            set net [scan_clock_parent $net]
        }
        set group_sum 0.0
        set x_sum 0.0
        set y_sum 0.0
        foreach item $items {
            set group_sum [expr {$group_sum + [lindex $item 0]}]
            set x_sum [expr {$x_sum + [lindex $item 1]}]
            set y_sum [expr {$y_sum + [lindex $item 2]}]
        }
        foreach node $path {
            dict incr weight $node [llength $items]
            dict set sum $node [expr {([dict exists $sum $node] ? [dict get $sum $node] : 0.0) + $group_sum}]
            dict set ::scan_walk_x $node [expr {([dict exists $::scan_walk_x $node] ? [dict get $::scan_walk_x $node] : 0.0) + $x_sum}]
            dict set ::scan_walk_y $node [expr {([dict exists $::scan_walk_y $node] ? [dict get $::scan_walk_y $node] : 0.0) + $y_sum}]
        }
        if {[lindex $path 0] ni $roots} {
            lappend roots [lindex $path 0]
        }
        foreach parent [lrange $path 0 end-1] child [lrange $path 1 end] {
            if {![dict exists $children $parent] || $child ni [dict get $children $parent]} {
                dict lappend children $parent $child
            }
        }
    }
    # Depth-first, latest mean arrival first
    proc scan_latest_first {nodes weight sum} {
        set keyed {}
        foreach node $nodes {
            lappend keyed [list [expr {[dict get $sum $node] / [dict get $weight $node]}] $node]
        }
        return [lmap entry [lsort -real -decreasing -index 0 $keyed] {lindex $entry 1}]
    }
    # With scan_group_order tree_near, the subtrees below a net follow one
    # another nearest first, from the place where the walk stands, so that a
    # hop between siblings stays short; the first is the latest.
    if {$::scan_group_order eq "tree_near"} {
        set ::scan_walk_children $children
        set ::scan_walk_weight $weight
        set ::scan_walk_sum $sum
        set ::scan_walk_order {}
        set ::scan_walk_at {}
        foreach root [scan_latest_first $roots $weight $sum] {
            scan_walk_near $root [scan_latest_first [expr {[dict exists $children $root] ? [dict get $children $root] : {}}] $weight $sum]
        }
        return $::scan_walk_order
    }
    set order {}
    set stack [lreverse [scan_latest_first $roots $weight $sum]]
    while {[llength $stack] > 0} {
        set node [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[lindex $node 0] eq "group"} {
            lappend order [lindex $node 1]
            continue
        }
        if {[dict exists $children $node]} {
            lappend stack {*}[lreverse [scan_latest_first [dict get $children $node] $weight $sum]]
        }
    }
    return $order
}

# The centre of a node of the walk, in database units
proc scan_walk_centre {node} {
    set count [dict get $::scan_walk_weight $node]
    return [list [expr {[dict get $::scan_walk_x $node] / $count}] [expr {[dict get $::scan_walk_y $node] / $count}]]
}

# Visit a node of the walk: a group is appended, and a net's children follow
# nearest first from where the walk stands. The children come latest first,
# so that the first child of the walk is its latest.
proc scan_walk_near {node latest_first} {
    if {[lindex $node 0] eq "group"} {
        lappend ::scan_walk_order [lindex $node 1]
        set ::scan_walk_at [scan_walk_centre $node]
        return
    }
    set left $latest_first
    while {[llength $left] > 0} {
        if {$::scan_walk_at eq ""} {
            set next [lindex $left 0]
        } else {
            lassign $::scan_walk_at x y
            set next {}
            set best Inf
            foreach child $left {
                lassign [scan_walk_centre $child] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set next $child
                }
            }
        }
        set left [lsearch -all -inline -not -exact $left $next]
        set below [expr {[dict exists $::scan_walk_children $next] ? [dict get $::scan_walk_children $next] : {}}]
        scan_walk_near $next [scan_latest_first $below $::scan_walk_weight $::scan_walk_sum]
    }
}

# Each chain keeps its flops, now grouped by the clock net at their CLK pins
# and threaded through the groups in a serpentine, or, where the level sets
# scan_group_order to tree, in the order of a walk down the clock tree
# (scan_tree_group_order). Inside a group the later clock goes first, so a
# hop never captures later than it launched and needs no hold buffer; only
# the hops between groups can.
proc scan_restitch {chain_count scan_in scan_out sync_first_stages} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    set group_hops 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [scan_chain_members "$scan_in\[$chain\]"] head members
        if {[llength $members] == 0} {
            utl::error FLW 18 "Chain $chain has no flops."
        }
        set tail [scan_chain_tail "$scan_out\[$chain\]"]

        # Synchronizer first stages stay ahead of the flop that they feed
        set pairs {}
        set plain {}
        foreach inst $members {
            set first 0
            foreach pattern $sync_first_stages {
                if {[string match $pattern [$inst getName]]} { set first 1 }
            }
            if {$first} {
                set next [flops_fed_by [[$inst findITerm QN] getNet] 4]
                dict set pairs [lindex $next 0] $inst
            } else {
                lappend plain $inst
            }
        }

        # Groups by edge and clock net
        set groups {}
        foreach inst $plain {
            set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? 0 : 1}]
            set clock_net [[[$inst findITerm CLK] getNet] getName]
            set pin [get_pins [$inst getName]/CLK]
            lassign [$inst getLocation] x y
            dict lappend groups [list $edge $clock_net] [list [late_arrival $pin] $x $y $inst]
        }
        set ordered {}
        foreach edge {0 1} {
            if {[info exists ::scan_group_order] && $::scan_group_order in {tree tree_near}} {
                foreach key [scan_tree_group_order $groups $edge] {
                    foreach item [lsort -real -decreasing -index 0 [dict get $groups $key]] {
                        set inst [lindex $item 3]
                        if {[dict exists $pairs $inst]} {
                            lappend ordered [dict get $pairs $inst]
                        }
                        lappend ordered $inst
                    }
                    incr group_hops
                }
                continue
            }
            set centres {}
            dict for {key items} $groups {
                if {[lindex $key 0] != $edge} continue
                set x_sum 0.0
                set y_sum 0.0
                foreach item $items {
                    set x_sum [expr {$x_sum + [lindex $item 1]}]
                    set y_sum [expr {$y_sum + [lindex $item 2]}]
                }
                set count [llength $items]
                set row [expr {int($y_sum / $count / (10.0 * $dbu))}]
                lappend centres [list $row [expr {$x_sum / $count}] $key]
            }
            set rows {}
            foreach centre $centres {
                dict lappend rows [lindex $centre 0] $centre
            }
            set forward 1
            foreach row [lsort -integer [dict keys $rows]] {
                set members_of_row [lsort -real -index 1 [dict get $rows $row]]
                if {!$forward} {
                    set members_of_row [lreverse $members_of_row]
                }
                foreach centre $members_of_row {
                    foreach item [lsort -real -decreasing -index 0 [dict get $groups [lindex $centre 2]]] {
                        set inst [lindex $item 3]
                        if {[dict exists $pairs $inst]} {
                            lappend ordered [dict get $pairs $inst]
                        }
                        lappend ordered $inst
                    }
                    incr group_hops
                }
                set forward [expr {!$forward}]
            }
        }
        if {[llength $ordered] != [llength $members]} {
            utl::error FLW 19 "Chain $chain lost flops in its new order."
        }

        # Chain ends near the median clock
        # A level that sets scan_tail_window starts and ends each chain on
        # groups near the median arrival of all its flops (scan_end_groups).
        if {[info exists ::scan_tail_window]} {
            set ordered [scan_end_groups $ordered $groups $pairs $::scan_tail_window $chain]
        }

        # Thread the chain again and free the buffers that fed only SI pins
        set old_nets {}
        set source_net $head
        foreach inst $ordered {
            set si [$inst findITerm SI]
            lappend old_nets [$si getNet]
            $si disconnect
            $si connect $source_net
            set source_net [[$inst findITerm QN] getNet]
        }
        # The port's old net stays as it is, since it can also be a net of the
        # module hierarchy, whose removal here leaves the timer a dangling pin.
        $tail disconnect
        $tail connect $source_net
        foreach net [lsort -unique $old_nets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            if {![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} continue
            remove_unloaded $net
        }
    }
    utl::info FLW 42 "Scan chains threaded again through $group_hops clock groups."
    remove_dead_buffers
}

# Buffers left without a load, such as the repair chain that led to a port's
# old chain end. Only the cells go, because a net can also belong to the
# module hierarchy, whose removal leaves the timer a dangling pin.
proc remove_dead_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net ne "NULL"} {
                if {[llength [$net getBTerms]] > 0} continue
                set loaded 0
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        set loaded 1
                        break
                    }
                }
                if {$loaded} continue
            }
            odb::dbInst_destroy $inst
            incr removed
            set found 1
        }
    }
    utl::info FLW 43 "Removed $removed buffers without a load."
}
