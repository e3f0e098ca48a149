# ==============================================================================
# clock_tree.tcl : insertion delay and skew over both levels
# ==============================================================================

set views    $::env(CHECK_VIEWS)
set corner   $::env(CHECK_CORNER)
set table    [expr {[info exists ::env(CHECK_TABLE)] ? $::env(CHECK_TABLE) : ""}]
set placed   [expr {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED) ne ""}]
set root     [file normalize [file dirname [info script]]/..]
set sdc      $root/constraints/mdf_top.func.sdc
set levels   {mdf_top mdf_lookup mdf_slice}

set block_limit     595.0
set partition_limit 350.0
set skew_limit      100.0

set name "clock_tree $corner"
foreach path [list $sdc {*}[concat {*}[lmap level $levels {list [format $views $level].v [format $views $level].spef}]]] {
    if {![file exists $path]} {
        puts "FAIL $name: $path not found"
        exit 1
    }
}
if {$placed} {
    puts "$name: placed databases with estimated parasitics and no clock tree, so the figures only show the wiring"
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

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]

# ------------------------------------------------------------------------------
# Sinks: flop and SRAM clock pins
# ------------------------------------------------------------------------------

set sinks {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ *DF*"] {
    set reference [get_property $cell ref_name]
    if {![regexp {^(S?DFF|SDF)} $reference]} continue
    set falling [regexp {^(SDFL|DFFL)} $reference]
    lappend sinks [list [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] $falling]
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    lappend sinks [list [get_pins -of_objects $cell -filter "lib_pin_name == clk"] 0]
}

# Late arrival of the active edge, from the clock's edge at the block pin
proc latency {pin falling} {
    if {$falling} {
        return [expr {[get_property $pin arrival_max_fall] - $::half_period}]
    }
    return [get_property $pin arrival_max_rise]
}

proc owner_of {pin_name} {
    foreach instance $::partitions {
        if {[string match $instance/* $pin_name]} {
            return $instance
        }
    }
    return top
}

# The partition port has no timing node in the flat netlist, so its arrival is
# taken at the earliest load of the port's net inside the partition.
set port_arrival [dict create]
foreach instance $partitions {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input"] {
        if {![string match $instance/* [get_full_name $pin]]} continue
        if {[get_property $pin is_hierarchical]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        puts "FAIL $name: no load of $instance/clk"
        exit 1
    }
    dict set port_arrival $instance [tcl::mathfunc::min {*}$arrivals]
}

# ------------------------------------------------------------------------------
# Insertion by owner and skew over both levels
# ------------------------------------------------------------------------------

set figures [dict create]
set all {}
foreach sink $sinks {
    lassign $sink pin falling
    set value [latency $pin $falling]
    if {$value eq "" || $value eq "INF" || $value eq "Inf"} {
        puts "FAIL $name: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    dict lappend figures [owner_of [get_full_name $pin]] $value
    lappend all $value
}

set failures {}
set rows {}
puts [format "$name %-10s %8s %10s %10s %10s %10s" owner sinks port "min ps" "max ps" "inside ps"]
dict for {owner values} $figures {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$owner eq "top"} {
        set port 0.0
    } else {
        set port [dict get $port_arrival $owner]
        if {$high - $port > $partition_limit} {
            lappend failures [format "%s inside %.1f ps" $owner [expr {$high - $port}]]
        }
    }
    puts [format "$name %-10s %8d %10.1f %10.1f %10.1f %10.1f" $owner [llength $values] $port $low $high [expr {$high - $port}]]
    lappend rows [format "%-6s %-10s %8d %10.1f %10.1f %10.1f %10.1f %10s" \
        $corner $owner [llength $values] $port $low $high [expr {$high - $port}] -]
}

set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
puts [format "$name insertion from clk %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
    $insertion $block_limit $skew $skew_limit]
if {$insertion > $block_limit} {
    lappend failures [format "insertion %.1f ps" $insertion]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps" $skew]
}
lappend rows [format "%-6s %-10s %8d %10s %10.1f %10.1f %10s %10.1f" \
    $corner design [llength $all] - [tcl::mathfunc::min {*}$all] $insertion - $skew]

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

set slew_limit ""
foreach file [glob $root/constraints/*.sdc] {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
        if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
            puts "FAIL $name: unparsed limit in [file tail $file]: $line"
            exit 1
        }
        set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
    }
    close $handle
}

if {$slew_limit eq ""} {
    puts "$name: the constraints set no clock-path transition limit, so clock slew is not measured"
} else {
    # Every leaf input that a clock reaches, and the outputs of the tree cells
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} continue
        if {[llength [get_property $pin clocks]] == 0} continue
        set checked [list $pin]
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(S?DFF|SDF|fakeram)} [get_property $cell ref_name]]} {
            lappend checked {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
        foreach tree_pin $checked {
            incr count
            set slew [get_property $tree_pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $tree_pin]
            }
        }
    }
    puts [format "$name clock-path slew %.1f ps at %s over %d pins (limit %s)" $worst $worst_pin $count $slew_limit]
    if {$worst > $slew_limit} {
        lappend failures [format "clock slew %.1f ps at %s" $worst $worst_pin]
    }
}

# ------------------------------------------------------------------------------
# Table and verdict
# ------------------------------------------------------------------------------

if {$table ne ""} {
    set new [expr {![file exists $table]}]
    set output [open $table a]
    if {$new} {
        puts $output "# Generated by scripts/clock_tree.tcl from [format $views mdf_top].v and the partitions' netlists"
        puts $output [format "# Limits: insertion from clk %.0f ps, inside a partition %.0f ps, skew %.0f ps" \
            $block_limit $partition_limit $skew_limit]
        puts $output [format "%-6s %-10s %8s %10s %10s %10s %10s %10s" \
            corner owner sinks "port ps" "min ps" "max ps" "inside ps" "skew ps"]
    }
    foreach row $rows {
        puts $output $row
    }
    if {$slew_limit ne ""} {
        puts $output [format "%-6s %-10s %8d %10s %10s %10.1f %10s %10s" $corner "clock slew" $count - - $worst - -]
    } else {
        puts $output [format "%-6s %-10s %s" $corner "clock slew" "not measured, no clock-path transition limit is set"]
    }
    puts $output [format "%-6s %-10s %s" $corner verdict \
        [expr {[llength $failures] > 0 ? "FAIL [join $failures {; }]" : "PASS"}]]
    close $output
}

if {[llength $failures] > 0} {
    puts "FAIL $name: [join $failures {; }]"
    exit 1
}
puts "PASS $name"
