# -----------------------------------------------------------------------------
# picture.tcl : list die, instances and grid straps for the picture
# -----------------------------------------------------------------------------

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# die and core
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# instances by class
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [$master getType]
    if {[regexp -nocase {fill|decap} [$master getName]]} {
        continue
    }
    switch -glob $class {
        BLOCK*  { set kind macro }
        PAD*    { set kind pad }
        CORE*   { set kind cell }
        default { continue }
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# top-metal straps
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {TopMetal1 TopMetal2}} {
                continue
            }
            puts $out "$layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        }
    }
}
close $out
