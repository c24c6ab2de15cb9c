# -----------------------------------------------------------------------------
# gate_netlist.tcl : simulation netlist of a chip database
# -----------------------------------------------------------------------------

read_db $::env(NETLIST_DATABASE)

# Cells without signal pins (pad fillers, corners, supply pads) and the bond
# pads stay out of the simulation netlist.
set removed [list bondpad_70x70]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend removed [$master getName]
        }
    }
}
write_verilog -remove_cells $removed $::env(NETLIST_FILE)
