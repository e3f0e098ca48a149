# ==============================================================================
# clock.tcl : clock sink queries and SRAM clock pins
# ==============================================================================

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [lsearch -exact $::macro_masters [$master getName]] < 0} continue
        lappend pins [$inst findITerm clk]
    }
    return $pins
}

# Clock pins of the flops, without SRAMs or partitions
proc flop_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lappend pins $pin
    }
    return $pins
}

proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean_late_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops, so their pins leave the clock net before the tree
# is built and come back as sinks of the register tree.
proc detach_sram_clocks {} {
    set detached {}
    foreach iterm [sram_clock_pins] {
        set net [$iterm getNet]
        lappend detached [list [[$iterm getInst] getName] [$net getName]]
        $iterm disconnect
    }
    return $detached
}

# Each SRAM joins the ungated leaf net whose driver is nearest its clock pin.
# Delay buffers are then added ahead of the pin until it arrives within half a
# buffer of the flops' mean arrival, since a leaf of the root tree lies a
# clock gate and a gated subtree ahead of most flops.
proc attach_sram_clocks {detached delay_cell drive_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    set flop_pins [flop_clock_pins]
    set target [mean_late_arrival $flop_pins]
    utl::info FLW 50 [format "Mean flop clock arrival %.1f ps." $target]

    foreach entry $detached {
        lassign $entry inst_name root_name
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm clk]
        lassign [sram_pin_location $iterm] pin_x pin_y

        # The nearest net whose driver arrives 40 ps before the target wins, so
        # that delay buffers can make up the rest. Late leaves are taken only
        # when no early one exists.
        set best ""
        set best_score 0
        foreach net [ungated_leaf_nets $root_name] {
            set driver [$net getFirstOutput]
            # A delay buffer ahead of a clock gate is sized for that one pin.
            # With an SRAM's long wire on it as well, the clear gate's bank came
            # 80 ps after every other register once routed.
            if {![string match clkbuf_* [[$driver getInst] getName]]} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set late [expr {[late_arrival $driver_pin] > $target - 40.0}]
            set score [expr {$distance + 1000.0 * $late}]
            if {$best eq "" || $score < $best_score} {
                set best $net
                set best_score $score
            }
        }
        if {$best eq ""} {
            utl::error FLW 57 "No tree leaf can clock $inst_name."
        }
        $iterm connect $best
        estimate_parasitics -placement
        set pin [get_pins $inst_name/clk]
        set name [string map {\\ "" / _ . _ \[ _ \] _} $inst_name]

        # The leaf's driver stands among the flops, often 50 um or more from
        # the macro's pin, so a buffer of the SRAM's own, beside that driver,
        # takes the long wire off the leaf net and its flops.
        lassign [[[$best getFirstOutput] getInst] getLocation] driver_x driver_y
        insert_buffer -buffer_cell $drive_cell -net [$best getName] -load_pins [list $pin] \
            -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
            -buffer_name ${name}_clock_drive -net_name ${name}_clock_drive
        set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]

        set stage 0
        while {$target - [late_arrival $pin] > 0.5 * [delay_cell_step $delay_cell]} {
            # The escapes of the instance name go too, because the SPEF reader
            # rejects an escaped underscore.
            set delay_name ${name}_clock_delay_$stage
            insert_buffer -buffer_cell $delay_cell -net [get_full_name [get_nets -of_objects $pin]] \
                -load_pins [list $pin] -location $location -buffer_name $delay_name -net_name $delay_name
            incr stage
        }
        utl::info FLW 51 [format "%s clock on %s, %d delay buffers, arrival %.1f ps." \
            $inst_name [$best getName] $stage [late_arrival $pin]]
    }
}

proc sram_pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Nets of the root tree that drive a flop or a clock gate
proc ungated_leaf_nets {root_name} {
    set leaves {}
    set pending [list [[ord::get_db_block] findNet $root_name]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|CLKBUF|INV)} $name]} {
                set output [[$iterm getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
                set is_leaf 1
            }
        }
        if {$is_leaf && [$net getFirstOutput] ne "NULL"} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc delay_cell_step {cell} {
    switch -glob $cell {
        HB*     { return 25.0 }
        default { return 20.0 }
    }
}

# ------------------------------------------------------------------------------
# Entry buffer and leaf balancing
# ------------------------------------------------------------------------------

# A strong buffer at the clock pin, so the port's own driver sees one short
# wire instead of the run to the tree's root.
proc clock_entry_buffer {net_name cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[$block findBTerm $net_name] getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    set sinks [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    estimate_parasitics -placement
    insert_buffer -buffer_cell $cell -net $net_name -load_pins $sinks -location $location \
        -buffer_name clock_entry -net_name clock_entry
}

# The tree builder balances gated against ungated branches by delay buffers
# of its own, and overshoots: the ungated register branch came 50 ps after
# the gated ones. Those buffers are removed, and the branches are balanced
# here instead.
proc remove_tree_delay_buffers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match delaybuf_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    # remove_buffers with no name strips every buffer, the clock tree too.
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    utl::info FLW 56 "Removed [llength $names] delay buffers of the tree builder."
}

# Flop clock pins below a clock net, through buffers and inverters
proc flops_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $name]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[regexp {^(SDF|DFF)} $name]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# The arrival that a fraction of the flops reach, at the slow corner
proc flop_arrival_quantile {fraction} {
    set arrivals {}
    foreach pin [flop_clock_pins] {
        lappend arrivals [late_arrival $pin]
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {int($fraction * ([llength $arrivals] - 1))}]]
}

# Every clock gate's bank, and then every leaf net, is delayed at its input
# until its flops reach the target. Late branches stay as they are.
proc balance_clock_branches {target delay_cell} {
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set pins [flops_below $gated]
        if {[llength $pins] == 0} continue
        if {[delay_branch [get_pins [$inst getName]/CLK] $pins $target $delay_cell] > 0} {
            incr gates
        }
    }

    set leaves {}
    foreach pin [flop_clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend leaves [$net getName] $pin
    }
    set delayed 0
    # A net that drives both flops and the next buffers of the tree would
    # carry a delay into its subtree as well, so its flops first get a buffer
    # of their own at their centre.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set split 0
    dict for {net_name pins} $leaves {
        set net [[ord::get_db_block] findNet $net_name]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == [llength $pins]} continue
        set x_sum 0.0
        set y_sum 0.0
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        set count [llength $pins]
        set location [list [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}]]
        set name clock_leaf_$split
        insert_buffer -buffer_cell $delay_cell -net $net_name -load_pins $pins -location $location \
            -buffer_name $name -net_name $name
        incr split
    }
    set leaves {}
    foreach pin [flop_clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend leaves [$net getName] $pin
    }

    dict for {net_name pins} $leaves {
        set net [[ord::get_db_block] findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} continue
        if {[delay_branch [get_pins [$inst getName]/[[$input getMTerm] getName]] $pins $target $delay_cell] > 0} {
            incr delayed
        }
    }
    utl::info FLW 55 [format "Delayed %d clock gates and %d of %d leaf nets towards %.1f ps, %d leaves split." \
        $gates $delayed [dict size $leaves] $target $split]
}

# ------------------------------------------------------------------------------
# Partition latency from the views
# ------------------------------------------------------------------------------

# The partition's own latency from its clock port to its registers, midway
# between the slow view's min_clock_tree_path and max_clock_tree_path arcs
# (the earliest and latest register).
proc view_clock_latency {master} {
    set file [open [block_view $master _slow.lib]]
    set text [read $file]
    close $file
    set values {}
    foreach arc {min_clock_tree_path max_clock_tree_path} {
        set pattern "timing_type\\s*:\\s*\"?${arc}\"?\\s*;\\s*cell_rise\\(\\w+\\)\[^\"\]*\"(\[-0-9.eE+\]+)\""
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 52 "The slow view of $master has no $arc arc."
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Mean of port arrival plus own latency over the partition instances
proc partition_mean_arrival {partition_pins} {
    set sum 0.0
    foreach pin $partition_pins {
        set master [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
        set latency [view_clock_latency $master]
        set arrival [late_arrival $pin]
        utl::info FLW 53 [format "%s: port %.1f ps, own latency %.1f ps." [get_full_name $pin] $arrival $latency]
        set sum [expr {$sum + $arrival + $latency}]
    }
    return [expr {$sum / max(1, [llength $partition_pins])}]
}

# Delay buffers ahead of one branch until its registers reach the target.
# The timer updates arrivals after each insertion by itself, and the step of
# the last buffer decides whether another one brings the branch closer.
proc delay_branch {pin sinks target cell} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set step [delay_cell_step $cell]
    set stage 0
    set arrival [mean_late_arrival $sinks]
    # The escapes and separators of a hierarchical name go, because the SPEF
    # reader finds no instance under such a name.
    set base [string map {\\ "" / _ . _ \[ _ \] _} [$inst getName]]
    while {$target - $arrival > 0.5 * $step && $stage < 16} {
        set name ${base}_delay_$stage
        insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins [list $pin] -location $location -buffer_name $name -net_name $name
        set next [mean_late_arrival $sinks]
        set step [expr {max(1.0, $next - $arrival)}]
        set arrival $next
        incr stage
    }
    if {$stage > 0} {
        utl::info FLW 54 [format "%s: %d delay buffers, register mean %.1f ps against %.1f ps." \
            [$inst getName] $stage $arrival $target]
    }
    return $stage
}

# ------------------------------------------------------------------------------
# Insertion delay and skew report
# ------------------------------------------------------------------------------

proc report_clock_sinks {file_name} {
    set report [open $file_name w]
    set flop_pins [flop_clock_pins]
    set arrivals {}
    foreach pin $flop_pins {
        lappend arrivals [late_arrival $pin]
    }
    set macro_arrivals {}
    foreach iterm [sram_clock_pins] {
        set pin [get_pins [[$iterm getInst] getName]/clk]
        lappend macro_arrivals [list [get_full_name $pin] [late_arrival $pin]]
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set mean     [mean_late_arrival $flop_pins]
    puts $report [format "%-36s %10d" "flop clock pins" [llength $flop_pins]]
    puts $report [format "%-36s %10.1f ps" "earliest flop arrival" $earliest]
    puts $report [format "%-36s %10.1f ps" "mean flop arrival" $mean]
    puts $report [format "%-36s %10.1f ps" "latest flop arrival" $latest]
    puts $report [format "%-36s %10.1f ps" "flop skew" [expr {$latest - $earliest}]]
    foreach entry $macro_arrivals {
        lassign $entry name time
        puts $report [format "%-36s %10.1f ps" $name $time]
    }
    close $report
    puts [exec cat $file_name]
}
