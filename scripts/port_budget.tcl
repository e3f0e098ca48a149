# ==============================================================================
# port_budget.tcl : partition port budgets against flat timing
# ==============================================================================

set root   [file normalize [file dirname [info script]]/..]
set views  [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$root/build/%s/6_final"}]
set out    [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$root/build/budget"}]
set role   [expr {[info exists ::env(CHECK_ROLE)] ? $::env(CHECK_ROLE) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]

set name "port_budget $role $corner"

proc fail {message} {
    puts "FAIL $::name: $message"
    exit 1
}

if {$role ni {flat mdf_slice mdf_lookup}} {
    fail "CHECK_ROLE must be flat, mdf_slice or mdf_lookup"
}
if {$corner ni {SS FF}} {
    fail "CHECK_CORNER must be SS or FF"
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

# The scan ports keep their budgets and are left out.
set groups {
    mdf_slice {
        station  in  {slot_valid slot_data* slice_id*}
        reset    in  {rst_n}
        credit   in  {copy_credit}
        link     out {copy_valid copy_data* copy_link_up}
        return   out {rd_valid rd_data* queue_free* init_done}
    }
    mdf_lookup {
        request  in  {req_*}
        reset    in  {rst_n}
        result   out {res_*}
        return   out {rd_valid rd_data* init_done}
    }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if {$role eq "flat"} {
    set levels           {mdf_top mdf_lookup mdf_slice}
    set partition_levels {mdf_lookup mdf_slice}
    set sdc              $root/constraints/mdf_top.func.sdc
} else {
    set levels           [list $role]
    set partition_levels [list $role]
    set sdc              $root/constraints/$role.func.sdc
}

foreach path [list $sdc {*}[concat {*}[lmap level $levels {list [format $views $level].v [format $views $level].spef}]]] {
    if {![file exists $path]} {
        fail "$path not found"
    }
}

# A partition session leaves its figures for the flat session, with the dates
# of the files that it read, so that a stale file is refused.
proc inside_file {level} {
    return $::out/$level.$::corner.inside
}

proc input_dates {level} {
    set dates {}
    foreach path [list [format $::views $level].v [format $::views $level].spef $::root/constraints/$level.func.sdc] {
        lappend dates $path [file mtime $path]
    }
    return $dates
}

set inside [dict create]
if {$role eq "flat"} {
    foreach level $partition_levels {
        set file [inside_file $level]
        if {![file exists $file]} {
            fail "$file not found, so the $level session at $corner must run first"
        }
        set handle [open $file]
        set figures [read $handle]
        close $handle
        if {[catch {dict get $figures dates} dates] || $dates ne [input_dates $level]} {
            fail "$file was made from other inputs, so the $level session at $corner must run again"
        }
        dict set inside $level $figures
    }
}

file mkdir $out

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

set partitions [dict create]
if {$role eq "flat"} {
    read_verilog [format $views mdf_lookup].v
    read_verilog [format $views mdf_slice].v
    read_verilog [format $views mdf_top].v
    link_design mdf_top

    read_spef [format $views mdf_top].spef
    foreach level $partition_levels {
        foreach cell [get_cells -filter "ref_name == $level"] {
            set instance [get_full_name $cell]
            read_spef -path $instance [format $views $level].spef
            dict set partitions $instance $level
        }
    }
    set partitions [lsort -stride 2 $partitions]
    if {[llength $partitions] != 10} {
        fail "[expr {[llength $partitions] / 2}] partition instances found, 5 expected"
    }
} else {
    read_verilog [format $views $role].v
    link_design $role
    read_spef [format $views $role].spef
}

set ::clock_tree_built 1
read_sdc $sdc

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# The timer reports an untimed pin as INF, which Tcl would take as a number.
proc timed {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

proc worst {values function} {
    if {[llength $values] == 0} {
        return ""
    }
    return [tcl::mathfunc::$function {*}$values]
}

proc figure {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Mean late arrival of the active edge at the flop clock pins of each owner.
# SRAMs and clock gates are no registers of at_mean_arrival, so they are left
# out here too. The owner of a partition session is its design, named "".
proc mean_arrivals {owners} {
    set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
    set arrivals [dict create]
    foreach cell [get_cells -hierarchical -filter "ref_name =~ *DF*"] {
        set reference [get_property $cell ref_name]
        if {![regexp {^(S?DFF|SDF)} $reference]} continue
        set cell_name [get_full_name $cell]
        set owner ""
        foreach candidate $owners {
            if {$candidate ne "" && [string match $candidate/* $cell_name]} {
                set owner $candidate
            }
        }
        if {$owner ni $owners} continue
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[regexp {^(SDFL|DFFL)} $reference]} {
            set value [get_property $pin arrival_max_fall]
            set value [expr {[timed $value] ? $value - $half_period : $value}]
        } else {
            set value [get_property $pin arrival_max_rise]
        }
        if {![timed $value]} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        dict lappend arrivals $owner $value
    }
    set means [dict create]
    foreach owner $owners {
        if {![dict exists $arrivals $owner]} {
            fail "no flop in [expr {$owner eq "" ? "the design" : $owner}]"
        }
        set values [dict get $arrivals $owner]
        dict set means $owner [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    }
    return $means
}

# ------------------------------------------------------------------------------
# Partition alone: first budgets and the time left inside
# ------------------------------------------------------------------------------

if {$role ne "flat"} {
    # The budgets as the timer holds them, one line per port and bound
    set written $out/$role.$corner.sdc
    write_sdc $written
    set handle [open $written]
    set lines [split [read $handle] \n]
    close $handle

    set budget [dict create]
    set period ""
    set uncertainty ""
    foreach line $lines {
        if {[regexp {^create_clock -name clk -period (\S+)} $line -> value]} {
            set period [expr {round($value * 1000.0) / 1000.0}]
        } elseif {[regexp {^set_clock_uncertainty -setup (\S+) clk$} $line -> value]} {
            set uncertainty $value
        } elseif {[regexp {^set_(?:input|output)_delay (\S+) .*-max .*\[get_ports \{([^ ]+)\}\]$} $line -> value port]} {
            if {![string match {*-reference_pin*} $line]} {
                fail "$port has a budget without a reference pin, so no clock tree was seen"
            }
            dict set budget $port $value
        } elseif {[regexp {^set_(?:input|output)_delay .*-max} $line]} {
            fail "unparsed budget in $written: $line"
        }
    }
    if {$period eq "" || $uncertainty eq ""} {
        fail "no period or setup uncertainty of clk in $written"
    }

    set reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
    if {$reference eq ""} {
        fail "at_mean_arrival chose no reference pin"
    }
    set reference_arrival [get_property $reference arrival_max_rise]
    lassign [dict get [mean_arrivals {""}] ""] mean flops
    puts [format "$name reference %s at %.1f ps, mean of %d flops %.1f ps" \
        [get_full_name $reference] $reference_arrival $flops $mean]

    set figures [dict create dates [input_dates $role] period $period uncertainty $uncertainty \
        reference [get_full_name $reference] reference_arrival $reference_arrival mean $mean flops $flops]
    foreach {group direction patterns} [dict get $groups $role] {
        set ports [get_ports -quiet $patterns]
        if {[llength $ports] == 0} {
            fail "$group matches no port"
        }
        set budgets {}
        set setup {}
        set hold {}
        set port_setup {}
        foreach port $ports {
            set port_name [get_full_name $port]
            if {[get_property $port direction] ne "${direction}put"} {
                fail "$port_name of $group is not an ${direction}put"
            }
            if {![dict exists $budget $port_name]} {
                fail "$port_name of $group has no budget"
            }
            lappend budgets [dict get $budget $port_name]
            foreach transition {rise fall} {
                set value [get_property $port slack_max_$transition]
                if {[timed $value]} {
                    lappend setup $value
                    dict set port_setup $port_name $transition $value
                }
            }
            set value [get_property $port slack_min]
            if {[timed $value]} {
                lappend hold $value
            }
        }
        set budgets [lsort -unique -real $budgets]
        if {[llength $budgets] != 1} {
            fail "$group has more than one budget ($budgets)"
        }
        if {[llength $setup] == 0} {
            fail "$group has no timed path"
        }
        dict set figures group $group [dict create budget [lindex $budgets 0] \
            setup [worst $setup min] hold [worst $hold min] ports $port_setup]
        puts [format "$name %-8s %-3s %4d ports  budget %6.1f  setup %7.1f  hold %7.1f" $group $direction \
            [llength $ports] [lindex $budgets 0] [worst $setup min] [worst $hold min]]
    }

    set handle [open [inside_file $role] w]
    puts $handle $figures
    close $handle
    puts "PASS $name"
    exit 0
}

# ------------------------------------------------------------------------------
# Flat: top share and slack through each partition pin
# ------------------------------------------------------------------------------

# Leaf pins of a net, through the pins of any partition that it enters
proc leaf_pins {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical]} {
            lappend found $pin
        } elseif {[get_property $pin direction] eq "input"} {
            set inner [get_nets -quiet [get_full_name $pin]]
            if {[llength $inner] > 0} {
                lappend found {*}[leaf_pins $inner]
            }
        }
    }
    return $found
}

# Pins of the given direction, inside the instance or outside it
proc select {pins direction instance inside} {
    set selected {}
    foreach pin $pins {
        if {[get_property $pin direction] ne $direction} continue
        if {[string match $instance/* [get_full_name $pin]] != $inside} continue
        lappend selected $pin
    }
    return $selected
}

proc pin_values {pins property} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin $property]
        if {[timed $value]} {
            lappend values $value
        }
    }
    return $values
}

set means [mean_arrivals [dict keys $partitions]]
set rows {}
foreach {instance level} $partitions {
    set own [dict get $inside $level]
    set period [dict get $own period]
    set uncertainty [dict get $own uncertainty]
    lassign [dict get $means $instance] mean flops
    puts [format "$name %-9s mean clock arrival %.1f ps over %d flops" $instance $mean $flops]

    foreach {group direction patterns} [dict get $groups $level] {
        set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance/ $pattern}]]
        if {[llength $pins] == 0} {
            fail "$group of $instance matches no pin"
        }
        set group_inside [dict get $own group $group]
        set budget [dict get $group_inside budget]
        set shares {}
        set setup {}
        set hold {}
        set gaps {}
        set worst_pin ""
        foreach pin $pins {
            set pin_name [get_full_name $pin]
            set inner [get_nets -quiet $pin_name]
            if {[llength $inner] == 0} {
                fail "$pin_name has no net inside $instance"
            }
            set inner_pins [leaf_pins $inner]

            set port_name [string range $pin_name [string length $instance/] end]
            if {$direction eq "in"} {
                set loads [select $inner_pins input $instance 1]
                set drivers {}
            } else {
                set loads [select [leaf_pins [get_nets -of_objects $pin]] input $instance 0]
                set drivers [select $inner_pins output $instance 1]
                if {[llength $loads] == 0} continue
                if {[llength $drivers] != 1} {
                    fail "$pin_name has [llength $drivers] drivers inside $instance"
                }
            }

            # An input counts to the nearest load inside, and an output from
            # the driver inside, so the whole boundary net is the top's.
            set pin_shares {}
            foreach transition {rise fall} {
                set slacks [pin_values $loads slack_max_$transition]
                if {[llength $slacks] == 0} continue
                set slack [worst $slacks min]
                if {$direction eq "in"} {
                    set arrivals [pin_values $loads arrival_max_$transition]
                    if {[llength $arrivals] == 0} continue
                    set share [expr {[worst $arrivals min] - $mean}]
                } else {
                    set arrival [get_property [lindex $drivers 0] arrival_max_$transition]
                    if {![timed $arrival]} continue
                    set share [expr {$period + $mean - $uncertainty - $arrival - $slack}]
                }
                lappend pin_shares $share
                lappend setup $slack

                # The flat slack less what the partition alone predicts for
                # the same port, negative where it takes longer in place
                if {[dict exists $group_inside ports $port_name $transition]} {
                    set own_slack [dict get $group_inside ports $port_name $transition]
                    lappend gaps [expr {$slack - $own_slack - $budget + $share}]
                }
            }
            if {[llength $pin_shares] == 0} continue
            set share [worst $pin_shares max]
            if {$worst_pin eq "" || $share > [worst $shares max]} {
                set worst_pin $pin_name
            }
            lappend shares $share
            lappend hold {*}[pin_values $loads slack_min]
        }
        if {[llength $shares] == 0} {
            fail "$group of $instance has no timed path through its [llength $pins] pins"
        }
        lappend rows [list $level $group $direction $instance [llength $shares] $mean $budget \
            [worst $shares max] [worst $setup min] [worst $hold min] [dict get $group_inside setup] \
            [worst $gaps min] $worst_pin]
    }
}

# ------------------------------------------------------------------------------
# Table and verdict
# ------------------------------------------------------------------------------

set table $out/port_budget.$corner.txt
set handle [open $table w]
puts $handle "# port_budget.$corner.txt : generated by scripts/port_budget.tcl"
puts $handle "# Views [format $views <level>], constraints [file tail $sdc] and each partition's func set."
puts $handle "# Times in ps. Budget and share count from the instance's mean flop clock arrival (clock)."
puts $handle "# Setup and hold are flat slacks through the pins, inside is the partition's own setup slack,"
puts $handle "# gap is the flat setup slack less the partition's own and the unused budget, at the worst port."
foreach level $partition_levels {
    set own [dict get $inside $level]
    puts $handle [format "# %s alone: reference %s at %.1f, mean of %d flops %.1f" $level \
        [dict get $own reference] [dict get $own reference_arrival] [dict get $own flops] [dict get $own mean]]
}
puts $handle ""

set format "%-10s %-8s %-3s %-9s %5s %7s %7s %7s %7s %7s %7s %7s  %s"
puts $handle [format $format level group dir instance pins clock budget share setup hold inside gap "worst share"]
set failures {}
foreach row $rows {
    lassign $row level group direction instance count mean budget share setup hold group_inside gap worst_pin
    puts $handle [format $format $level $group $direction $instance $count [figure $mean] [figure $budget] \
        [figure $share] [figure $setup] [figure $hold] [figure $group_inside] [figure $gap] $worst_pin]
    if {$share > $budget} {
        lappend failures [format "%s %s share %.1f ps over its budget of %.0f" $instance $group $share $budget]
    }
}

# Worst over the instances of each group
proc column {rows index function} {
    set values {}
    foreach row $rows {
        if {[lindex $row $index] ne ""} {
            lappend values [lindex $row $index]
        }
    }
    return [worst $values $function]
}

puts $handle ""
set format "%-10s %-8s %-3s %7s %7s %7s %7s %7s %7s"
puts $handle [format $format level group dir budget share setup hold inside gap]
foreach level $partition_levels {
    foreach {group direction patterns} [dict get $groups $level] {
        set selected [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $rows $level] $group]
        set group_inside [dict get $inside $level group $group setup]
        puts $handle [format $format $level $group $direction [figure [lindex $selected 0 6]] \
            [figure [column $selected 7 max]] [figure [column $selected 8 min]] \
            [figure [column $selected 9 min]] [figure $group_inside] [figure [column $selected 11 min]]]
        if {$group_inside < 0} {
            lappend failures [format "%s %s inside %.1f ps" $level $group $group_inside]
        }
    }
}
close $handle

set handle [open $table]
puts -nonewline [read $handle]
close $handle

if {[llength $failures] > 0} {
    puts "FAIL $name: [join $failures {; }]"
    exit 1
}
puts "PASS $name"
