# -----------------------------------------------------------------------------
# clock_gates.tcl : root clock gates beside their clock pads
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_procs.tcl]

# -----------------------------------------------------------------------------
# Gates to the pads
# -----------------------------------------------------------------------------

# Each root gate sits at the core edge in front of its clock pad, so that it
# can take the clock straight from the pad once the tree is built.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set edge  [ord::microns_to_dbu 20.0]

foreach {gate pad} [tohp_root_gates] {
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin] + $edge / 10, min([$core xMax] - $edge, $x))}]
    set y [expr {max([$core yMin] + $edge / 10, min([$core yMax] - $edge, $y))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "clock_gates: [$gate getName] to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) at [$pad getName]"
}

source [file join [file dirname [info script]] scan_inputs.tcl]

detailed_placement
