# -----------------------------------------------------------------------------
# decap.tcl : decoupling cells in every free site before detailed routing
# -----------------------------------------------------------------------------

# Decap and fill cells have no signal pins, so the global routes stay valid.
# The placer takes the widest cell that fits first, so every gap gets decap
# where one fits and fill cells only in what is left.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

set decaps 0
set fills  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap* $master]} {
        incr decaps
    } elseif {[string match sg13g2_fill* $master]} {
        incr fills
    }
}
puts "decap: $decaps decap cells, $fills fill cells"
