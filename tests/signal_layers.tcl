# -----------------------------------------------------------------------------
# signal_layers.tcl : signal wiring kept to Metal1 to Metal5
# -----------------------------------------------------------------------------

set top_signal_layer Metal5

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set top_layer [$tech findLayer $top_signal_layer]
if {$top_layer eq "NULL"} {
    puts "SIGNAL-LAYERS FAIL no layer $top_signal_layer in $::env(CHECK_ODB)"
    exit 1
}
set top_level [$top_layer getRoutingLevel]

proc is_above {layer} {
    return [expr {$layer ne "NULL" && [$layer getRoutingLevel] > $::top_level}]
}

proc point_text {x y} {
    return [format "(%.2f, %.2f um)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# -----------------------------------------------------------------------------
# Pad areas
# -----------------------------------------------------------------------------

# Pad cells and the bond pads over them hold the chip's ports, so wiring may
# leave Metal5 only inside them. Corner and filler cells of the ring do not count.
set pad_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master isPad] && [$master getType] ne "PAD_SPACER") || [$master isCover]} {
        set box [$inst getBBox]
        lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc on_pad {x y} {
    foreach box $::pad_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            return 1
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Net wiring
# -----------------------------------------------------------------------------

set stray   {}
set highest 0
proc shape {net layer x y} {
    if {[is_above $layer] && [on_pad $x $y]} {
        return
    }
    if {[is_above $layer]} {
        lappend ::stray [list [$net getName] "[$net getName] on [$layer getName] at [point_text $x $y]"]
    }
    set ::highest [expr {max($::highest, [$layer getRoutingLevel])}]
}

set checked 0
set routed  0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr checked

    # Regular wiring
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        set x 0
        set y 0
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $::odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                shape $net [$decoder getLayer] $x $y
            } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y
                shape $net [$decoder getLayer] $x $y
            } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
                shape $net [$decoder getLayer] $x $y
            } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
                shape $net [[$decoder getTechVia] getTopLayer] $x $y
            } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
                shape $net [[$decoder getVia] getTopLayer] $x $y
            }
        }
    }

    # Special wiring
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$sbox getTechLayer]
            }
            shape $net $layer [$sbox xMin] [$sbox yMin]
            shape $net $layer [$sbox xMax] [$sbox yMax]
        }
    }
}

# -----------------------------------------------------------------------------
# Port pins
# -----------------------------------------------------------------------------

set port_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {![is_above $layer]} {
                continue
            }
            incr port_pins
            foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                if {![on_pad $x $y]} {
                    lappend stray [list [$bterm getName] "port [$bterm getName] on [$layer getName] at [point_text $x $y]"]
                }
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set highest_name [expr {$highest ? [[$tech findRoutingLayer $highest] getName] : "none"}]
puts "layers: $checked signal and clock nets, $routed routed, highest layer off the pads $highest_name"
puts "layers: $port_pins port pins above $top_signal_layer, [llength $pad_boxes] pad cells and bond pads"

if {!$routed} {
    puts "SIGNAL-LAYERS FAIL no routed signal net in $::env(CHECK_ODB)"
    exit 1
}
if {[llength $stray]} {
    set nets [lsort -unique [lmap item $stray {lindex $item 0}]]
    puts "SIGNAL-LAYERS FAIL [llength $nets] nets or ports with wiring above $top_signal_layer off the pads,\
        first [lindex $stray 0 1]"
    exit 1
}
puts "SIGNAL-LAYERS PASS $routed routed signal and clock nets within Metal1 to $top_signal_layer,\
    $port_pins port pins on the pads"
