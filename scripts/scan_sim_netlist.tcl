# ==============================================================================
# scan_sim_netlist.tcl : netlist and scan chain trace of one level
# ==============================================================================

set level    $::env(SCAN_LEVEL)
set database $::env(SCAN_DB)
set out_dir  $::env(SCAN_OUT)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]

# The scan_en buffer tree names each buffer and its output net alike, which
# Verilog forbids. Such nets are renamed in this copy only.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
if {$renamed > 0} {
    utl::warn FLW 69 "$renamed nets share a name with an instance and were renamed."
}

# A net that keeps a port's name after the port has moved to another net is
# written as the port itself, so its driver would short the new one.
set stale 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getName] }
        }
        utl::warn FLW 70 "Net [$net getName] is not port [$bterm getName] but has its name (driven by $drivers)."
        incr stale
    }
}
if {$stale > 0} {
    utl::error FLW 71 "$stale nets carry the name of a port that they do not connect, so the written netlist is wrong."
}
write_verilog $out_dir/$level.v

# Taps, fillers and decaps have supply pins only and no Liberty function, so
# they get empty modules.
set physical [open $out_dir/${level}_physical.v w]
set written {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $written $name] || [$master isBlock]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} {
        puts $physical "module $name; endmodule"
        dict set written $name 1
    }
}
close $physical

# ------------------------------------------------------------------------------
# Chain walk
# ------------------------------------------------------------------------------

# The chain element behind a net: an SI pin, a partition's scan_in pin or a
# scan_out port, reached through buffers and inverters. Hold repair can put
# long strings of buffers on shift paths. Each result is {kind object
# inversions}.
proc chain_loads {net depth inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[regexp {^scan_in\[} $pin]} {
                lappend found [list block $iterm $inversions]
            }
            continue
        }
        if {[$inst findITerm SI] ne "NULL"} {
            if {$pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            }
            continue
        }
        if {$depth == 0} continue
        set cell [$master getName]
        if {[regexp {^(INV|BUF|HB)} $cell kind]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set step [expr {$kind eq "INV" ? 1 : 0}]
            lappend found {*}[chain_loads $output [expr {$depth - 1}] [expr {$inversions + $step}]]
        }
    }
    return $found
}

# Partition chains, read from their own trace files
set block_chains {}
foreach file [split [string trim $::env(SCAN_BLOCK_TRACES)]] {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\w+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $line -> master chain length latency inverted falling]} {
            dict set block_chains $master $chain [list $length $latency $inverted $falling]
        }
    }
    close $handle
}

# Inputs are applied in the first half of a cycle and outputs sampled at its
# end. A rising-edge flop adds one cycle. A falling-edge flop takes a bit that
# arrived in the first half within the same cycle, so it adds a cycle only
# behind another falling-edge flop.
set trace [open $out_dir/$level.chains w]
puts $trace [format "%-12s %5s %7s %7s %8s %7s" "# level" chain length latency inverted falling]
set visited {}
set chain_count 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 60 "scan_in\[$chain\] has no net."
    }

    set length    0
    set latency   0
    set falling   0
    set inverted  0
    set half      first
    set finished  0

    # Follow the chain to its scan_out port
    while {!$finished} {
        set loads [chain_loads $net 32 0]
        if {[llength $loads] != 1} {
            utl::error FLW 61 "Chain $chain: [llength $loads] scan loads on net [$net getName]."
        }
        lassign [lindex $loads 0] kind object inversions
        set inverted [expr {($inverted + $inversions) % 2}]
        switch $kind {
            port {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    utl::error FLW 62 "Chain $chain ends on [$object getName]."
                }
                set finished 1
            }
            flop {
                if {[dict exists $visited [$object getName]]} {
                    utl::error FLW 63 "Chain $chain meets [$object getName] twice."
                }
                dict set visited [$object getName] $chain
                incr length
                set inverted [expr {1 - $inverted}]
                if {[string match SDFL* [[$object getMaster] getName]]} {
                    incr falling
                    if {$half eq "second"} { incr latency }
                    set half second
                } else {
                    incr latency
                    set half first
                }
                set net [[$object findITerm QN] getNet]
            }
            block {
                set inst   [$object getInst]
                set master [[$inst getMaster] getName]
                regexp {^scan_in\[(\d+)\]$} [[$object getMTerm] getName] -> inner
                if {![dict exists $block_chains $master $inner]} {
                    utl::error FLW 64 "No trace of $master chain $inner."
                }
                lassign [dict get $block_chains $master $inner] inner_length inner_latency inner_inverted inner_falling

                # A partition's trace starts in the first half cycle and does
                # not say in which half it ends.
                if {$half ne "first" || $inner_falling > 0} {
                    utl::error FLW 65 "Chain $chain meets falling-edge flops at [$inst getName], which this trace does not compose."
                }
                incr length  $inner_length
                incr latency $inner_latency
                incr falling $inner_falling
                set inverted [expr {($inverted + $inner_inverted) % 2}]
                set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
            }
        }
        if {$net eq "NULL"} {
            utl::error FLW 66 "Chain $chain breaks after $length flops."
        }
    }
    puts $trace [format "%-12s %5d %7d %7d %8d %7d" $level $chain $length $latency $inverted $falling]
    incr chain_count
}
close $trace

# Every scan flop of this level must sit on exactly one chain.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
        if {![dict exists $visited [$inst getName]]} {
            utl::error FLW 67 "Scan flop [$inst getName] is on no chain."
        }
    }
}
utl::info FLW 68 "$level: $chain_count chains, $scan_flops scan flops, all on a chain."
