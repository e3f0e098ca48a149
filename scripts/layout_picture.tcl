# ==============================================================================
# layout_picture.tcl : outline, macros, cells and pins of a database
# ==============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    } elseif {[$master isFiller]} {
        continue
    } else {
        set kind cell
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
