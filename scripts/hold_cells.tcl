# ==============================================================================
# hold_cells.tcl : hold delay cells by path class at FF
# ==============================================================================

set views  $::env(CHECK_VIEWS)
set mode   $::env(CHECK_MODE)
set record $::env(CHECK_RECORD)
set table  [expr {[info exists ::env(CHECK_TABLE)] ? $::env(CHECK_TABLE) : ""}]
set root   [file normalize [file dirname [info script]]/..]
set levels {mdf_top mdf_lookup mdf_slice}
set corner FF

set name "hold_cells $mode"

proc fail {message} {
    puts "FAIL $::name: $message"
    exit 1
}

if {$mode ni {func shift}} {
    fail "CHECK_MODE must be func or shift"
}
if {$mode eq "func" && $table eq ""} {
    fail "the func session writes the table and needs CHECK_TABLE"
}

# Netlists, parasitics and both modes' constraints
set inputs {}
foreach level $levels {
    lappend inputs [format $views $level].v [format $views $level].spef
}
lappend inputs $root/constraints/mdf_top.func.sdc $root/constraints/mdf_top.shift.sdc
foreach path $inputs {
    if {![file exists $path]} {
        fail "$path not found"
    }
}

# ------------------------------------------------------------------------------
# Scan hops from the shift session
# ------------------------------------------------------------------------------

# The shift session leaves its cells with the dates of the files that it
# read, so a record from older netlists or constraints is refused.
set shift_cells [dict create]
set shift_inputs [dict create]
if {$mode eq "func"} {
    if {![file exists $record]} {
        fail "$record not found, so the shift session must run first"
    }
    set handle [open $record]
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        switch -- [lindex $line 0] {
            input {
                lassign $line -> path mtime
                if {![file exists $path] || [file mtime $path] != $mtime} {
                    fail "$path changed after [file tail $record] was made"
                }
                dict set shift_inputs $path 1
            }
            cell {
                if {[llength $line] != 9} {
                    fail "unparsed line [file tail $record] line $number: $line"
                }
                dict set shift_cells [lindex $line 1] [lrange $line 2 end]
            }
            default {
                fail "unparsed line [file tail $record] line $number: $line"
            }
        }
    }
    close $handle
    foreach path $inputs {
        if {![dict exists $shift_inputs [file normalize $path]]} {
            fail "[file tail $record] was not made from $path"
        }
    }
}

# ------------------------------------------------------------------------------
# Libraries, netlists, parasitics and constraints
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
set partitions [dict create]
foreach level {mdf_lookup mdf_slice} {
    foreach cell [get_cells -filter "ref_name == $level"] {
        set instance [get_full_name $cell]
        read_spef -path $instance [format $views $level].spef
        dict set partitions $instance $level
    }
}
if {[dict size $partitions] != 5} {
    fail "[dict size $partitions] partition instances found, 5 expected"
}
set owners [concat top [lsort [dict keys $partitions]]]

set ::clock_tree_built 1
read_sdc $root/constraints/mdf_top.$mode.sdc

# ------------------------------------------------------------------------------
# Census
# ------------------------------------------------------------------------------

# Name forms that hold repair gives
proc name_form {cell_name} {
    set leaf [lindex [split $cell_name /] end]
    if {[regexp {^hold[0-9]+$} $leaf]} {
        return hold<N>
    }
    if {[regexp {^eco_hold_[0-9]+$} $leaf]} {
        return eco_hold_<N>
    }
    return other
}

proc owner_of {pin_name} {
    set first [lindex [split $pin_name /] 0]
    if {[dict exists $::partitions $first] && [string first / $pin_name] > 0} {
        return $first
    }
    return top
}

# Delay cells by master, buffers by name
set hold_cells [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ HB*"] {
    set master [get_property $cell ref_name]
    if {$master ni $hold_delay_cells && ![regexp {^HB[1-4]xp67_ASAP7_75t_(L|R|SL)$} $master]} continue
    dict set hold_cells [get_full_name $cell] $cell
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF*"] {
    set cell_name [get_full_name $cell]
    if {[name_form $cell_name] ne "other"} {
        dict set hold_cells $cell_name $cell
    }
}
if {[dict size $hold_cells] == 0} {
    fail "no hold delay cell in the netlists"
}

set census [dict create]
dict for {cell_name cell} $hold_cells {
    set key [list [owner_of $cell_name] [get_property $cell ref_name] [name_form $cell_name]]
    dict incr census $key
}
puts "$name [dict size $hold_cells] hold delay cells over the design"

# ------------------------------------------------------------------------------
# Endpoints in each cell's fanout
# ------------------------------------------------------------------------------

set endpoint_pins [dict create]
foreach pin [sta::endpoints] {
    dict set endpoint_pins [get_full_name $pin] $pin
}

proc fanout_endpoints {pin} {
    set found {}
    set seen [dict create]
    set queue [list [lindex [$pin vertices] 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue vertex]
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set to [[$edges next] to]
            set to_name [get_full_name [$to pin]]
            if {[dict exists $seen $to_name]} continue
            dict set seen $to_name 1
            if {[dict exists $::endpoint_pins $to_name]} {
                lappend found $to_name
            } else {
                lappend queue $to
            }
        }
        $edges finish
    }
    return $found
}

# A cell whose every endpoint is a scan input or a scan output port is a
# scan hop, which the shift session times.
set fanout [dict create]
set timed_here {}
dict for {cell_name cell} $hold_cells {
    set ends [fanout_endpoints [$cell find_pin Y]]
    dict set fanout $cell_name $ends
    set scan [expr {[llength $ends] > 0}]
    foreach end_name $ends {
        if {![string match */SI $end_name] && ![regexp {^scan_out} $end_name]} {
            set scan 0
        }
    }
    if {$scan == ($mode eq "shift")} {
        lappend timed_here $cell_name
    }
}
puts "$name [llength $timed_here] cells timed in this mode"

# ------------------------------------------------------------------------------
# Worst hold path at each endpoint
# ------------------------------------------------------------------------------

# The report is read point by point. Every line must match a known form, so
# a change in the report's layout stops the script instead of losing a path.
proc read_paths {file_name} {
    set number {-?[0-9]+\.[0-9]+}
    set paths {}
    set handle [open $file_name]
    set line_number 0
    foreach line [split [read $handle] \n] {
        incr line_number
        if {[regexp {^Startpoint: } $line]} {
            set path [dict create points {} launch - capture - side launch]
            continue
        }
        if {$line eq "" || [regexp {^(Endpoint: |Path Group: |Path Type: min$| {8,}\(|\s+Delay\s+Time\s+Description$|-+$)} $line]} {
            continue
        }
        if {![info exists path]} {
            fail "unparsed line in [file tail $file_name] line $line_number: $line"
        }
        if {[regexp "^\\s*($number)\\s+($number)\\s+clock \\S+ \\((rise|fall) edge\\)$" $line]} {
            continue
        }
        if {[regexp "^\\s*($number)\\s+($number)\\s+clock network delay \\((propagated|ideal)\\)$" $line -> delay time]} {
            dict set path [dict get $path side] $time
            continue
        }
        if {[regexp "^\\s*($number)\\s+($number)\\s+(\\^|v) input external delay$" $line]} {
            continue
        }
        if {[regexp "^\\s*($number)\\s+($number)\\s+(\\^|v) (\\S+) \\((\\S+)\\)$" $line -> delay time edge pin_name reference]} {
            if {[dict get $path side] eq "launch"} {
                dict lappend path points [list $pin_name $reference $delay]
            }
            continue
        }
        if {[regexp "^\\s*($number)\\s+(\\^|v) (\\S+) \\((\\S+)\\)$" $line]} {
            continue
        }
        if {[regexp "^\\s*($number)\\s+data arrival time$" $line]} {
            dict set path side capture
            continue
        }
        if {[regexp "^\\s*($number)\\s+data required time$" $line]} {
            continue
        }
        if {[regexp "^\\s*-($number)\\s+data arrival time$" $line]} {
            continue
        }
        if {[regexp "^\\s*($number)\\s+($number)\\s+(clock uncertainty|clock reconvergence pessimism|library hold time|output external delay|clock gating hold time)$" $line]} {
            continue
        }
        if {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
            if {[llength [dict get $path points]] < 2} {
                fail "path without data points in [file tail $file_name] line $line_number"
            }
            dict set path slack $slack
            lappend paths $path
            unset path
            continue
        }
        fail "unparsed line in [file tail $file_name] line $line_number: $line"
    }
    close $handle
    if {[info exists path]} {
        fail "[file tail $file_name] ends inside a path"
    }
    return $paths
}

# Worst path of every endpoint in one report
set out_dir [file dirname $record]
file mkdir $out_dir
set path_report $out_dir/hold_cells_$mode.paths

set ends {}
foreach cell_name $timed_here {
    lappend ends {*}[dict get $fanout $cell_name]
}
set ends [lsort -unique $ends]
file delete $path_report
if {[llength $ends] > 0} {
    report_checks -to [lmap end_name $ends {dict get $endpoint_pins $end_name}] -path_delay min \
        -group_path_count [llength $ends] -endpoint_path_count 1 \
        -format full -fields input_pin -digits 3 > $path_report
}

set worst_at [dict create]
if {[llength $ends] > 0} {
    foreach path [read_paths $path_report] {
        set end_name [lindex [dict get $path points] end 0]
        if {![dict exists $worst_at $end_name] || [dict get $path slack] < [dict get $worst_at $end_name slack]} {
            dict set worst_at $end_name $path
        }
    }
}
puts "$name [dict size $worst_at] of [llength $ends] endpoints with a hold path"

# ------------------------------------------------------------------------------
# Path class
# ------------------------------------------------------------------------------

set port_groups {
    mdf_slice {
        station {slot_valid slot_data* slice_id*}
        reset   {rst_n}
        credit  {copy_credit}
        link    {copy_valid copy_data* copy_link_up}
        return  {rd_valid rd_data* queue_free* init_done}
        scan    {scan_in* scan_out* scan_en}
    }
    mdf_lookup {
        request {req_*}
        reset   {rst_n}
        result  {res_*}
        return  {rd_valid rd_data* init_done}
        scan    {scan_in* scan_out* scan_en}
    }
}

proc port_group {instance port} {
    set level [dict get $::partitions $instance]
    dict for {group patterns} [dict get $::port_groups $level] {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return "[string map {mdf_ {}} $level] $group"
            }
        }
    }
    return "[string map {mdf_ {}} $level] other"
}

# Partition pins on the flat net of a leaf pin, by the group of each
proc pin_groups {pin owners} {
    set groups {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_hierarchical]} continue
        set other_name [get_full_name $other]
        set instance [lindex [split $other_name /] 0]
        if {$instance ni $owners || ![dict exists $::partitions $instance]} continue
        lappend groups [port_group $instance [string range $other_name [string length $instance/] end]]
    }
    $connected finish
    return [lsort -unique $groups]
}

proc path_class {points} {
    set start [lindex $points 0]
    set end [lindex $points end]
    lassign $start start_name start_reference
    lassign $end end_name end_reference

    set crossings {}
    for {set i 1} {$i < [llength $points]} {incr i} {
        set from [owner_of [lindex $points [expr {$i - 1}] 0]]
        set to [owner_of [lindex $points $i 0]]
        if {$from eq $to} continue
        set groups [pin_groups [sta::find_pin [lindex $points $i 0]] [list $from $to]]
        if {[llength $groups] == 0} {
            return unclassified
        }
        lappend crossings {*}$groups
    }
    set crossings [lsort -unique $crossings]

    if {$end_reference eq "out" && [regexp {^scan_out} $end_name]} {
        return "scan out to block pin"
    }
    set from_flop [expr {[regexp {^S?DF} $start_reference] && [string match */CLK $start_name]}]
    if {[string match */SI $end_name] && [regexp {^SDF} $end_reference]} {
        if {$start_reference eq "in"} {
            return "scan in from block pin"
        }
        if {!$from_flop} {
            return unclassified
        }
        return [expr {[llength $crossings] > 0 ? "scan hop across a boundary" : "scan hop inside a level"}]
    }
    if {[llength $crossings] > 0} {
        return [join $crossings " + "]
    }
    if {$start_reference eq "in"} {
        if {[regexp {^(desc_|resp_ready)} $start_name]} {
            return "west inputs"
        }
        return "block input $start_name"
    }
    if {$end_reference eq "out"} {
        if {[regexp {^(desc_ready|resp_)} $end_name]} {
            return "west outputs"
        }
        return "block output $end_name"
    }
    if {[owner_of $start_name] eq [owner_of $end_name]} {
        return "inside a level"
    }
    return unclassified
}

# ------------------------------------------------------------------------------
# Worst path through each cell
# ------------------------------------------------------------------------------

# The worst path through a cell ends at one of its fanout endpoints. Where
# the worst path at the worst of those endpoints passes the cell, it is the
# cell's worst path, since no path through the cell to another endpoint can
# be worse. Otherwise the cell gets a search of its own through its output.
proc on_path {cell_name path} {
    foreach point [dict get $path points] {
        if {[string first $cell_name/ [lindex $point 0]] == 0} {
            return 1
        }
    }
    return 0
}

proc hold_delay {path} {
    set total 0.0
    foreach point [dict get $path points] {
        lassign $point pin_name reference delay
        set cell_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        if {[dict exists $::hold_cells $cell_name] && $pin_name eq "$cell_name/Y"} {
            set total [expr {$total + $delay}]
        }
    }
    return $total
}

set results [dict create]
set searched 0
set constant 0
foreach cell_name $timed_here {
    set cell [dict get $hold_cells $cell_name]
    set worst ""
    foreach end_name [dict get $fanout $cell_name] {
        if {![dict exists $worst_at $end_name]} continue
        set path [dict get $worst_at $end_name]
        if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
            set worst $path
        }
    }
    # Own search through the output
    if {$worst ne "" && ![on_path $cell_name $worst]} {
        set single $out_dir/hold_cells_$mode.single
        report_checks -through [$cell find_pin Y] -path_delay min -format full -fields input_pin -digits 3 > $single
        set found [read_paths $single]
        set handle [open $single]
        set text [read $handle]
        close $handle
        set handle [open $path_report a]
        puts -nonewline $handle $text
        close $handle
        file delete $single
        incr searched
        set worst [expr {[llength $found] > 0 ? [lindex $found 0] : ""}]
        if {$worst ne "" && ![on_path $cell_name $worst]} {
            fail "the path through $cell_name does not pass it"
        }
    }

    # A cell with no hold path is classed by the partition pin that feeds it
    # where its input is a constant, such as the tied slice_id strap.
    if {$worst eq ""} {
        set input [$cell find_pin A]
        set class unclassified
        if {[sta::pin_sim_logic_value $input] in {0 1}} {
            set groups [pin_groups $input [list [owner_of $cell_name]]]
            set class "[expr {[llength $groups] > 0 ? [join $groups " + "] : "inside a level"}], constant"
            incr constant
        }
        dict set results $cell_name [list $mode $class - - - - -]
        continue
    }

    set points [dict get $worst points]
    set slack [dict get $worst slack]
    dict set results $cell_name [list $mode [path_class $points] $slack \
        [format %.3f [expr {$slack - [hold_delay $worst]}]] [dict get $worst launch] [dict get $worst capture] \
        [lindex $points end 0]]
}
puts "$name $searched cells searched through their own output, $constant on a constant input"

# ------------------------------------------------------------------------------
# Record of the shift session
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
    set handle [open $record.partial w]
    puts $handle "# Generated by scripts/hold_cells.tcl: scan hop cells timed in shift at FF"
    foreach path $inputs {
        puts $handle [list input [file normalize $path] [file mtime $path]]
    }
    dict for {cell_name result} $results {
        puts $handle [list cell $cell_name {*}$result]
    }
    close $handle
    file rename -force $record.partial $record
    puts "PASS $name: [dict size $results] cells in $record"
    exit 0
}

# Both modes together
dict for {cell_name result} $shift_cells {
    if {![dict exists $hold_cells $cell_name]} {
        fail "$cell_name of [file tail $record] is not in the netlists"
    }
    if {[dict exists $results $cell_name]} {
        fail "$cell_name is timed in both modes"
    }
    dict set results $cell_name $result
}
dict for {cell_name cell} $hold_cells {
    if {![dict exists $results $cell_name]} {
        fail "$cell_name is timed in neither mode"
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc figure {value} {
    return [expr {[string is double -strict $value] ? [format %.1f $value] : "-"}]
}

set classes {
    "scan hop inside a level" "scan hop across a boundary" "scan in from block pin" "scan out to block pin"
    "slice station" "slice reset" "slice credit" "slice link" "slice return"
    "lookup request" "lookup reset" "lookup result" "lookup return"
    "west inputs" "west outputs" "inside a level"
}
set found_classes [lsort -unique [lmap {cell_name result} $results {lindex $result 1}]]
foreach class $found_classes {
    if {$class ni $classes && $class ne "unclassified"} {
        lappend classes $class
    }
}
lappend classes unclassified

# Counts and worst cell by class
set counts [dict create]
set worst_cell [dict create]
set class_modes [dict create]
dict for {cell_name result} $results {
    lassign $result cell_mode class slack
    dict incr counts [list $class [owner_of $cell_name]]
    dict incr counts [list $class design]
    dict set class_modes $class $cell_mode 1
    if {![string is double -strict $slack]} continue
    if {![dict exists $worst_cell $class] || $slack < [lindex [dict get $results [dict get $worst_cell $class]] 2]} {
        dict set worst_cell $class $cell_name
    }
}

file mkdir [file dirname $table]
set handle [open $table.partial w]
puts $handle "# hold_cells.txt : generated by scripts/hold_cells.tcl"
puts $handle "# Inputs, flat over both levels at FF with extracted parasitics:"
foreach path $inputs {
    puts $handle "#   [file normalize $path]"
}
puts $handle "# Counted: every HB1xp67 to HB4xp67 cell of any Vt, which takes in the kit's hold"
puts $handle "# delay cells ([join $hold_delay_cells {, }]), and every BUF* cell"
puts $handle "# named hold<N> (repair_timing) or eco_hold_<N> (ECO), in the final netlists. The"
puts $handle "# census below lists what was found."
puts $handle "# Each slice cell is counted and classed in every instance."
puts $handle "# Class: a cell takes the class of its worst hold path at FF, in shift where every"
puts $handle "# endpoint in its fanout is a scan input (SI) or a scan_out port and in func otherwise."
puts $handle "# That path is the worst path at the worst endpoint in the cell's fanout where it"
puts $handle "# passes the cell, and else the cell's own worst path through its output. A path"
puts $handle "# that crosses a partition pin takes the pin's port group, so the copy_credit block"
puts $handle "# inputs fall in slice credit. West inputs are desc_* and resp_ready into the top's"
puts $handle "# registers. A cell with no hold path and a constant input takes the group of the"
puts $handle "# partition pin on that input, with \"constant\"."
puts $handle "# Slack is the worst hold slack of the class with the cells, without is that slack"
puts $handle "# less the cell delay of every hold delay cell on the same path, and launch and"
puts $handle "# capture are that path's clock network arrivals (for a block input, its reference"
puts $handle "# register's, with the 0 ps minimum input delay). Times in ps."
puts $handle ""

# One instance stands for each level, and every other instance of the level
# must hold the same cells.
set format "%-10s %9s  %-20s %-12s %6s %6s"
puts $handle [format $format level instances master named cells design]
set design_total 0
foreach level $levels {
    set instances [expr {$level eq "mdf_top" ? {top} : [lsort [dict keys [dict filter $partitions value $level]]]}]
    set owner [lindex $instances 0]
    dict for {key count} $census {
        lassign $key key_owner master form
        if {$key_owner ne $owner} continue
        foreach instance $instances {
            if {![dict exists $census [list $instance $master $form]] || [dict get $census [list $instance $master $form]] != $count} {
                fail "$instance and $owner hold different hold delay cells"
            }
        }
        set total [expr {$count * [llength $instances]}]
        puts $handle [format $format $level [llength $instances] $master $form $count $total]
        incr design_total $total
    }
}
puts $handle [format $format design "" "" "" "" $design_total]
if {$design_total != [dict size $hold_cells]} {
    fail "census of $design_total cells against [dict size $hold_cells] found"
}
puts $handle ""

# Classes
set format "%-34s %-10s %5s %6s %6s %6s %6s %6s %6s %7s %7s %7s %7s  %s"
puts $handle [format $format class mode top lookup slice0 slice1 slice2 slice3 design \
    slack without launch capture endpoint]
foreach class $classes {
    set row [list $class [expr {[dict exists $class_modes $class] ? [join [lsort [dict keys [dict get $class_modes $class]]] +] : "-"}]]
    foreach owner [concat $owners design] {
        lappend row [expr {[dict exists $counts [list $class $owner]] ? [dict get $counts [list $class $owner]] : 0}]
    }
    if {[dict exists $worst_cell $class]} {
        lassign [dict get $results [dict get $worst_cell $class]] cell_mode cell_class slack without launch capture end_name
        lappend row [figure $slack] [figure $without] [figure $launch] [figure $capture] $end_name
    } else {
        lappend row - - - - -
    }
    puts $handle [format $format {*}$row]
}
close $handle
file rename -force $table.partial $table

set handle [open $table]
puts -nonewline [read $handle]
close $handle

set unclassified {}
dict for {cell_name result} $results {
    if {[lindex $result 1] eq "unclassified"} {
        lappend unclassified $cell_name
    }
}
if {[llength $unclassified] > 0} {
    fail "[llength $unclassified] cells unclassified: [lrange $unclassified 0 9]"
}
puts "PASS $name: [dict size $results] cells classed in $table"
