# ==============================================================================
# view_trust.tcl : partition views against flat timing at the ports
# ==============================================================================

set build    $::env(CHECK_BUILD)
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set bound    $::env(CHECK_BOUND)
set flat     $::env(CHECK_FLAT)
set table    $::env(CHECK_TABLE)
set root     [file normalize [file dirname [info script]]/..]
set sdc      $root/constraints/mdf_top.$mode.sdc
set netlist  $build/mdf_top/6_final.v
set spef     $build/mdf_top/6_final.spef

set name "view_trust $mode $corner"
if {$mode ni {func shift}} {
    puts "FAIL $name: no constraints for mode $mode"
    exit 1
}
if {$corner ni {SS FF}} {
    puts "FAIL $name: no views for corner $corner"
    exit 1
}
if {![string is double -strict $bound] || $bound < 0} {
    puts "FAIL $name: bound '$bound' is not a slack difference in ps"
    exit 1
}

# Setup is compared at the slow corner and hold at the fast one.
set check    [dict get {SS setup FF hold} $corner]
set property [dict get {setup slack_max hold slack_min} $check]
set suffix   [dict get {SS slow FF fast} $corner]

foreach path [list $sdc $netlist $spef $flat \
                  $build/mdf_slice/views/mdf_slice_$suffix.lib $build/mdf_lookup/views/mdf_lookup_$suffix.lib] {
    if {![file exists $path]} {
        puts "FAIL $name: $path not found"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Port groups by partition
# ------------------------------------------------------------------------------

set groups {
    mdf_slice {
        station {slot_valid slot_data* slice_id*}
        reset   {rst_n}
        credit  {copy_credit}
        link    {copy_valid copy_data* copy_link_up}
        return  {rd_valid rd_data* queue_free* init_done}
    }
    mdf_lookup {
        request {req_*}
        reset   {rst_n}
        result  {res_*}
        return  {rd_valid rd_data* init_done}
    }
}

# Shift times the scan ports at 100 MHz, so they form a group of their own.
if {$mode eq "shift"} {
    foreach level {mdf_slice mdf_lookup} {
        dict set groups $level scan {scan_in* scan_out* scan_en}
    }
}

# ------------------------------------------------------------------------------
# Flat slack at the partition pins
# ------------------------------------------------------------------------------

set flat_slack [dict create]
set inputs [dict create]
set handle [open $flat]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^mode (\S+)$} $line -> flat_mode]} continue
    if {[regexp {^corner (\S+)$} $line -> flat_corner]} continue
    if {[regexp {^input (\S+) ([0-9]+)$} $line -> path mtime]} {
        dict set inputs $path $mtime
        continue
    }
    if {[regexp {^pin (\S+) +(input|output) +(\S+) +(\S+)$} $line -> pin direction setup hold]} {
        set value [dict get [list setup $setup hold $hold] $check]
        if {$value ne "none" && ![string is double -strict $value]} {
            puts "FAIL $name: unparsed slack in [file tail $flat] line $number: $line"
            exit 1
        }
        dict set flat_slack $pin $value
        continue
    }
    puts "FAIL $name: unparsed line [file tail $flat] line $number: $line"
    exit 1
}
close $handle

if {![info exists flat_mode] || $flat_mode ne $mode || ![info exists flat_corner] || $flat_corner ne $corner} {
    puts "FAIL $name: [file tail $flat] is not flat timing of $mode at $corner"
    exit 1
}
if {[dict size $flat_slack] == 0} {
    puts "FAIL $name: no partition pin in [file tail $flat]"
    exit 1
}

# The flat figures must come from the same top netlist and parasitics, and
# from files that have not changed since.
foreach path [list $netlist $spef] {
    if {![dict exists $inputs [file normalize $path]]} {
        puts "FAIL $name: [file tail $flat] was not made from $path"
        exit 1
    }
}
dict for {path mtime} $inputs {
    if {![file exists $path] || [file mtime $path] != $mtime} {
        puts "FAIL $name: $path changed after [file tail $flat] was made"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Libraries, views, netlist and parasitics
# ------------------------------------------------------------------------------

source $root/flow/lib/kit.tcl
foreach tag $vt_tags {
    foreach lib [vt_liberty $tag $corner] {
        read_liberty $lib
    }
}
foreach level {mdf_lookup mdf_slice} {
    read_liberty $build/$level/views/${level}_$suffix.lib
}

read_verilog $netlist
link_design mdf_top
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc

# ------------------------------------------------------------------------------
# Worst slack by port group
# ------------------------------------------------------------------------------

proc worst {values} {
    set found none
    foreach value $values {
        if {$value eq "none" || $value eq "" || $value eq "INF" || $value eq "Inf"} continue
        if {$found eq "none" || $value < $found} {
            set found $value
        }
    }
    return $found
}

proc show {value} {
    return [expr {$value eq "none" ? "-" : [format %.1f $value]}]
}

set failures {}
set rows {}
set compared 0
set untimed 0
set optimistic 0
set largest 0.0
foreach level {mdf_lookup mdf_slice} {
    set instances [lsort [lmap cell [get_cells -filter "ref_name == $level"] {get_full_name $cell}]]
    if {[llength $instances] == 0} {
        lappend failures "no instance of $level"
        continue
    }
    foreach instance $instances {
        if {[get_property [get_cells $instance] is_hierarchical]} {
            lappend failures "$instance is linked to a netlist, not to its view"
            continue
        }
        dict for {group patterns} [dict get $groups $level] {
            set view_values {}
            set flat_values {}
            set pins 0
            foreach pattern $patterns {
                set view_pins [get_pins -quiet $instance/$pattern]
                set flat_pins [dict keys $flat_slack $instance/$pattern]
                if {[llength $view_pins] == 0 || [llength $view_pins] != [llength $flat_pins]} {
                    lappend failures "$instance/$pattern: [llength $view_pins] view pins, [llength $flat_pins] flat pins"
                    continue
                }
                foreach pin $view_pins {
                    lappend view_values [get_property $pin $property]
                }
                foreach pin $flat_pins {
                    lappend flat_values [dict get $flat_slack $pin]
                }
                incr pins [llength $view_pins]
            }
            set view_worst [worst $view_values]
            set flat_worst [worst $flat_values]
            if {$view_worst eq "none" && $flat_worst eq "none"} {
                set difference untimed
                incr untimed
            } elseif {$view_worst eq "none" || $flat_worst eq "none"} {
                lappend failures "$mode $instance $group: no $check path in the [expr {$view_worst eq "none" ? "view" : "flat"}] session"
                set difference -
            } else {
                set delta [expr {$view_worst - $flat_worst}]
                set difference [format %+.1f $delta]
                incr compared
                if {$delta > 0} {
                    incr optimistic
                }
                if {$delta > $bound} {
                    lappend failures [format "%s %s %s %s view %.1f ps above flat (bound %s ps)" \
                        $mode $check $instance $group $delta $bound]
                }
                if {abs($delta) > abs($largest)} {
                    set largest $delta
                }
            }
            lappend rows [format "%-6s %-6s %-6s %-10s %-8s %6d %10s %10s %10s" $mode $check $corner $instance $group \
                $pins [show $view_worst] [show $flat_worst] $difference]
        }
    }
}

# ------------------------------------------------------------------------------
# Table and verdict
# ------------------------------------------------------------------------------

set new [expr {![file exists $table]}]
set output [open $table a]
if {$new} {
    puts $output "# Generated by scripts/view_trust.tcl from [file normalize $netlist] and the Liberty views in"
    puts $output "# [file normalize $build/mdf_slice/views] and [file normalize $build/mdf_lookup/views],"
    puts $output "# against the flat pin slack written by scripts/flat_timing.tcl in the same mode."
    puts $output "# view - flat is positive where the view reads better than flat timing, and a"
    puts $output "# group fails where it is over the bound of $bound ps."
    puts $output [format "%-6s %-6s %-6s %-10s %-8s %6s %10s %10s %10s" \
        mode check corner instance group pins "view ps" "flat ps" "view-flat"]
}
foreach row $rows {
    puts $output $row
}
close $output

foreach row $rows {
    puts "$name $row"
}
if {[llength $failures] > 0} {
    puts "FAIL $name: [join $failures {; }]"
    exit 1
}
puts [format "PASS %s: %d groups within the %s ps bound, %d untimed, the view is optimistic on %d, largest difference %+.1f ps" \
    $name $compared $bound $untimed $optimistic $largest]
