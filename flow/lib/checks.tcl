# ==============================================================================
# checks.tcl : stage checks on macros, supplies and constraints
# ==============================================================================

proc flow_check_macros {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    if {$grid <= 0} { set grid 1 }
    set faults 0
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            utl::warn FLW 30 "Macro $name is not fixed."
            incr faults
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
                || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            utl::warn FLW 31 "Macro $name lies outside the die."
            incr faults
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            utl::warn FLW 32 "Macro $name is off the manufacturing grid."
            incr faults
        }
        foreach other $boxes {
            lassign $other other_name x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                utl::warn FLW 33 "Macros $name and $other_name overlap."
                incr faults
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $faults
}

proc flow_check_supplies {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                utl::warn FLW 34 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
                incr faults
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            utl::warn FLW 35 "Grid of $net: $message"
            incr faults
        }
    }
    return $faults
}

proc flow_check_constrained {} {
    utl::redirectStringBegin
    set clean [check_setup -verbose]
    set report [utl::redirectStringEnd]
    puts -nonewline $report
    return [expr {$clean ? 0 : 1}]
}

proc flow_checks {} {
    set faults [expr {[flow_check_macros] + [flow_check_supplies] + [flow_check_constrained]}]
    if {$faults > 0} {
        utl::error FLW 36 "$faults stage checks failed."
    }
    utl::info FLW 37 "Macros, supplies and constraints checked."
}
