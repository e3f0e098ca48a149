# ==============================================================================
# handoff_check.tcl : read back one level's hand-off views
# ==============================================================================

set level    $::env(CHECK_LEVEL)
set session  $::env(CHECK_SESSION)
set views    $::env(CHECK_DIR)
set corner   [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set root     [file normalize [file dirname [info script]]/..]

source $root/flow/lib/kit.tcl
source $root/flow/$level/setup.tcl
set_thread_count $::env(CHECK_THREADS)

proc verdict {view ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $::level $view: $detail"
}

# Run a reader with its messages captured. Gives the Tcl status, the error
# and the number of warnings that the reader printed.
proc read_view {script} {
    utl::teeStringBegin
    set status [catch {uplevel 1 $script} error]
    set log [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\]} $log]
    return [list $status $error $warnings]
}

proc view_file {level name} {
    return $::views/$level/$name
}

# Operating point from a Liberty header
proc liberty_corner {path} {
    if {[string match *.gz $path]} {
        set channel [open "| gzip -dc $path" r]
    } else {
        set channel [open $path r]
    }
    set header [read $channel 20000]
    catch {close $channel}
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage]
        || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $header -> temperature]} {
        return ""
    }
    return [list [format %.2f $voltage] [format %.0f $temperature]]
}

# ------------------------------------------------------------------------------
# Abstract and timing views of a partition
# ------------------------------------------------------------------------------

if {$session eq "abstract"} {
    read_lef $tech_lef
    set lef [view_file $level $level.lef]
    lassign [read_view {read_lef $lef}] status error warnings
    set master [[ord::get_db] findMaster $level]
    set signal_pins {}
    set supply_layers [dict create]
    if {!$status && $master ne "NULL"} {
        foreach term [$master getMTerms] {
            set type [$term getSigType]
            if {$type ni {POWER GROUND}} {
                lappend signal_pins [$term getName]
                continue
            }
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL"} {
                        dict lappend supply_layers [$term getName] [$layer getName]
                    }
                }
            }
        }
    }
    if {$status} {
        verdict lef 0 "$lef does not read ($error)"
    } elseif {$warnings > 0} {
        verdict lef 0 "$lef gave $warnings warnings"
    } elseif {$master eq "NULL"} {
        verdict lef 0 "no macro $level in $lef"
    } elseif {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
        verdict lef 0 "macro $level is [$master getType], [$master getWidth] x [$master getHeight]"
    } elseif {"clk" ni $signal_pins} {
        verdict lef 0 "macro $level has no clk pin"
    } elseif {![dict exists $supply_layers VDD] || ![dict exists $supply_layers VSS]
              || "M6" ni [dict get $supply_layers VDD] || "M6" ni [dict get $supply_layers VSS]} {
        verdict lef 0 "macro $level has no VDD and VSS pins on M6"
    } else {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        verdict lef 1 [format "%s %.3f x %.3f um, %d signal pins, VDD and VSS on M6" \
            [$master getType] [expr {double([$master getWidth]) / $dbu}] \
            [expr {double([$master getHeight]) / $dbu}] [llength $signal_pins]]
    }

    # One Liberty a corner. The operating point must be the kit's for that
    # corner, because each view is written in a session of its own.
    source $kit_dir/liberty_suppressions.tcl
    foreach suffix {slow fast typical} corner {SS FF TT} {
        set view "liberty $suffix"
        set liberty [view_file $level ${level}_$suffix.lib]
        set expected [liberty_corner [lindex [vt_liberty R $corner] end]]
        if {$expected eq ""} {
            verdict $view 0 "no operating point in the kit's $corner Liberty"
            continue
        }
        if {![file exists $liberty]} {
            verdict $view 0 "$liberty not found"
            continue
        }
        lassign [read_view {read_liberty $liberty}] status error warnings
        if {$status} {
            verdict $view 0 "$liberty does not read ($error)"
            continue
        }
        if {$warnings > 0} {
            verdict $view 0 "$liberty gave $warnings warnings"
            continue
        }
        set cell [get_lib_cells -quiet ${level}_$suffix/$level]
        if {[llength $cell] != 1} {
            verdict $view 0 "no cell $level in library ${level}_$suffix"
            continue
        }
        set clock [get_lib_pins -quiet ${level}_$suffix/$level/clk]
        if {[llength $clock] != 1 || ![get_property $clock is_clock]} {
            verdict $view 0 "cell $level has no clock pin clk"
            continue
        }
        set found [liberty_corner $liberty]
        if {$found ne $expected} {
            verdict $view 0 "operating point $found, the kit's $corner is $expected"
            continue
        }

        # Bit pins against the abstract. write_timing_model lists VDD and VSS
        # as plain inputs, so the LEF's supply pins are allowed there too.
        set liberty_pins {}
        foreach pin [get_lib_pins ${level}_$suffix/$level/*] {
            if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
                lappend liberty_pins [get_property $pin name]
            }
        }
        set differ {}
        foreach pin $signal_pins {
            if {$pin ni $liberty_pins} {
                lappend differ "$pin (LEF only)"
            }
        }
        foreach pin $liberty_pins {
            if {$pin ni $signal_pins && ![dict exists $supply_layers $pin]} {
                lappend differ "$pin (Liberty only)"
            }
        }
        if {[llength $differ] > 0} {
            verdict $view 0 "[llength $differ] pins differ from the LEF, [lrange $differ 0 3]"
            continue
        }
        verdict $view 1 "$corner at [lindex $found 0] V [lindex $found 1] C, clock pin clk, pins as the LEF"
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Netlist against the cell, SRAM and partition views
# ------------------------------------------------------------------------------

# The partitions' own views come from the hand-off set, not from the build.
read_lef $tech_lef
foreach tag $vt_tags {
    read_lef [vt_cell_lef $tag]
}
foreach master $macro_masters {
    read_lef [sram_lef $master]
}
source $kit_dir/liberty_suppressions.tcl
set suffix [dict get {SS slow FF fast} $corner]
foreach tag $vt_tags {
    foreach liberty [vt_liberty $tag $corner] {
        read_liberty $liberty
    }
}
foreach master $macro_masters {
    read_liberty [sram_liberty $master]
}

set netlist    [view_file $level $level.v]
set link_error ""
foreach block $hard_blocks {
    set block_lef [view_file $block $block.lef]
    set block_liberty [view_file $block ${block}_$suffix.lib]
    if {[catch {read_lef $block_lef} error]} {
        set link_error "partition view $block_lef does not read ($error)"
    } elseif {[catch {read_liberty $block_liberty} error]} {
        set link_error "partition view $block_liberty does not read ($error)"
    }
}
if {$link_error eq ""} {
    if {![file exists $netlist]} {
        set link_error "$netlist not found"
    } elseif {[catch {read_verilog $netlist} error]} {
        set link_error "$netlist does not read ($error)"
    } elseif {[catch {link_design $level} error]} {
        set link_error "$level does not link ($error)"
    }
}

# A leaf without timing is allowed only for a master with no signal pin
# (fill, tap and decap cells).
set physical_only [dict create]
set timed 0
set untimed {}
set blocks [dict create]
if {$link_error eq ""} {
    set block [ord::get_db_block]
    foreach instance [get_cells -hierarchical *] {
        set reference [get_property $instance ref_name]
        if {$reference in $hard_blocks} {
            dict incr blocks $reference
        }
        if {[get_property $instance liberty_cell] ni {"" NULL}} {
            incr timed
            continue
        }
        if {![dict exists $physical_only $reference]} {
            set signals 0
            set master [[ord::get_db] findMaster $reference]
            if {$master ne "NULL"} {
                foreach term [$master getMTerms] {
                    if {[$term getSigType] ni {POWER GROUND}} {
                        incr signals
                    }
                }
            }
            dict set physical_only $reference [expr {$master ne "NULL" && $signals == 0}]
        }
        if {![dict get $physical_only $reference]} {
            lappend untimed [get_full_name $instance]
        }
    }
    set missing_blocks {}
    foreach block_name $hard_blocks {
        if {![dict exists $blocks $block_name]} {
            lappend missing_blocks $block_name
        }
    }
    if {[llength $untimed] > 0} {
        set link_error "[llength $untimed] instances have no Liberty cell, [lrange $untimed 0 2]"
    } elseif {[llength $missing_blocks] > 0} {
        set link_error "no instance of $missing_blocks"
    }
}

if {$session eq "func" && $corner eq "SS"} {
    if {$link_error ne ""} {
        verdict netlist 0 $link_error
    } else {
        set detail "$timed timed instances"
        dict for {block_name count} $blocks {
            append detail ", $count of $block_name"
        }
        verdict netlist 1 "$detail, every reference resolved"
    }
}

# ------------------------------------------------------------------------------
# Parasitics, in the functional session at SS only
# ------------------------------------------------------------------------------

if {$session eq "func" && $corner eq "SS"} {
    set spef [view_file $level $level.spef]
    if {$link_error ne ""} {
        verdict spef 0 "not read, the netlist did not link"
    } elseif {![file exists $spef]} {
        verdict spef 0 "$spef not found"
    } else {
        lassign [read_view {read_spef $spef}] status error warnings
        if {$status} {
            verdict spef 0 "$spef does not read ($error)"
        } elseif {$warnings > 0} {
            verdict spef 0 "$spef gave $warnings warnings"
        } else {
            # A driver whose net reaches no other pin has no wire, and is the
            # only one allowed to go without parasitics. Such drivers are
            # counted in the verdict.
            utl::redirectStringBegin
            report_parasitic_annotation -report_unannotated
            set report [utl::redirectStringEnd]
            set block [ord::get_db_block]
            set unannotated {}
            set unloaded_ports 0
            set unloaded_cells 0
            foreach line [split $report \n] {
                if {![regexp {^ (\S+)$} $line -> driver]} {
                    continue
                }
                set port [$block findBTerm $driver]
                set pin [get_pins -quiet $driver]
                if {$port ne "NULL"} {
                    set net [$port getNet]
                    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
                        incr unloaded_ports
                        continue
                    }
                } elseif {[llength $pin] == 1} {
                    set net [get_nets -quiet -of_objects $pin]
                    if {[llength $net] == 0 || ([llength [get_pins -quiet -of_objects $net]] == 1
                                                && [llength [get_ports -quiet -of_objects $net]] == 0)} {
                        incr unloaded_cells
                        continue
                    }
                }
                lappend unannotated $driver
            }
            set unloaded [expr {$unloaded_ports + $unloaded_cells}]
            if {![regexp {Found (\d+) unannotated drivers} $report -> total]
                || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
                verdict spef 0 "no annotation count in report_parasitic_annotation"
            } elseif {$partial > 0} {
                verdict spef 0 "$partial drivers with part of their parasitics"
            } elseif {$total != $unloaded + [llength $unannotated]} {
                verdict spef 0 "$total unannotated drivers reported, [expr {$unloaded + [llength $unannotated]}] listed"
            } elseif {[llength $unannotated] > 0} {
                verdict spef 0 "[llength $unannotated] drivers without parasitics, [lrange $unannotated 0 3]"
            } else {
                verdict spef 1 "every loaded driver annotated, $unloaded_ports input ports and $unloaded_cells cell outputs drive nothing"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Sign-off constraints of the session's mode and corner
# ------------------------------------------------------------------------------

# Commands of an SDC file, one a line, with comments left out
proc sdc_commands {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set commands {}
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend commands [regsub -all {\s+} $line " "]
        }
    }
    return $commands
}

# Files that the text of the SDC reaches, by command or by absolute path
proc outside_files {path folder} {
    set name [file tail $path]
    set problems {}
    set sourced {}
    foreach command [sdc_commands $path] {
        foreach {match word} [regexp -all -inline \
                {(?:^|[\[;\{ ])(source|open|exec|load|cd|glob|file|package|include|read_\w+|write_\w+)(?= |$)} $command] {
            if {$word eq "source" && [regexp {(?:^|[\[;\{ ])source ([^ \]\};]+)} $command -> target]} {
                set target [string trim $target "\{\}\""]
                lappend sourced $target
                lappend problems "$name sources $target"
            } else {
                lappend problems "$name calls $word"
            }
        }
        foreach {match target} [regexp -all -inline {(?:^|[ \{"\[])(/[^ \}\]";]+)} $command] {
            if {$target in $sourced || [string match $folder/* [file normalize $target]]} continue
            lappend problems "$name names $target outside the hand-off folder"
        }
    }
    return $problems
}

# The written SDC is read from its own folder with no helper loaded, and a
# source or open that it makes while read is recorded.
set sdc_name $level.$session.$suffix.sdc
set sdc      [view_file $level $sdc_name]
set view     "sdc $session $corner"
if {$link_error ne ""} {
    verdict $view 0 "not read, the netlist did not link"
} elseif {![file exists $sdc]} {
    verdict $view 0 "$sdc not found"
} else {
    set problems [outside_files $sdc $views]
    set handle [open $sdc]
    set header [gets $handle]
    close $handle
    if {![string match "# Generated by *" $header]} {
        lappend problems "$sdc_name has no generated-file header"
    }

    set ::sdc_path [file normalize $sdc]
    set ::sdc_opened 0
    set ::sdc_reached {}
    rename ::source ::check_source
    rename ::open ::check_open
    proc ::source {args} {
        lappend ::sdc_reached "sources [lindex $args end]"
        uplevel 1 [list ::check_source {*}$args]
    }
    proc ::open {path args} {
        if {[file normalize $path] ne $::sdc_path || $::sdc_opened} {
            lappend ::sdc_reached "opens $path"
        }
        set ::sdc_opened 1
        uplevel 1 [list ::check_open $path {*}$args]
    }
    cd $views/$level
    lassign [read_view {read_sdc $sdc}] status error warnings
    rename ::source {}
    rename ::open {}
    rename ::check_source ::source
    rename ::check_open ::open
    foreach reached $::sdc_reached {
        lappend problems "$sdc_name $reached"
    }
    set problems [lsort -unique $problems]

    # Written back by the timer, the constraints must come out as the file
    # holds them, in any order.
    set references 0
    set differ 0
    if {!$status} {
        set readback $views/check/${level}_$session.$suffix.readback.sdc
        file mkdir [file dirname $readback]
        write_sdc -digits 3 $readback
        set held [lsort [sdc_commands $sdc]]
        set again [lsort [sdc_commands $readback]]
        set differ [llength [concat [lmap line $held {expr {$line in $again ? [continue] : $line}}] \
            [lmap line $again {expr {$line in $held ? [continue] : $line}}]]]
        set references [llength [lsearch -all $held {set_*_delay *-reference_pin*}]]
    }

    if {[llength $problems] > 0} {
        verdict $view 0 [join $problems "; "]
    } elseif {$status} {
        verdict $view 0 "$sdc_name does not read ($error)"
    } elseif {$warnings > 0} {
        verdict $view 0 "$sdc_name gave $warnings warnings"
    } elseif {[llength [all_clocks]] == 0} {
        verdict $view 0 "$sdc_name defines no clock"
    } elseif {$differ > 0} {
        verdict $view 0 "$sdc_name reads back with $differ lines changed ($readback)"
    } else {
        verdict $view 1 "read alone with no warning, clocks [get_full_name [all_clocks]], $references port delays from a reference pin, written back unchanged"
    }
}
exit 0
