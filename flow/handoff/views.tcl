# -----------------------------------------------------------------------------
# views.tcl : abstract, netlists and parasitics of the chip
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco extract.tcl]

set out [file normalize $::env(HANDOFF_OUT)]
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out/tohp.lef

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# Masters without a signal pin (fill, decap, pad fillers, corners, supply
# pads) leave the logical netlist, as in sign-off's. The bond pads stay,
# because the extracted port nets end on their pins.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
    set signals 0
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical $name
    }
}
puts "views: physical-only masters [lsort $physical]"

write_verilog -remove_cells $physical $out/tohp.v
write_verilog -include_pwr_gnd $out/tohp_physical.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# sign-off's via resistances
set tech [ord::get_db_tech]
foreach {name ohms} $::via_ohms {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "views: no layer $name"
    }
    $layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set raw [file join $::env(HANDOFF_WORK) tohp_extracted.spef]
write_spef $raw

# capacitance scaled by corner
set scales [dict merge {typ 1} $::corner_scale]
foreach corner [dict keys $::corner_views] {
    set scale [dict get $scales [lindex [split $corner _] 0]]
    set in  [open $raw]
    set spef [open $out/tohp_$corner.spef w]
    while {[gets $in line] >= 0 && $line ne "*C_UNIT 1 PF"} {
        puts $spef $line
    }
    if {[eof $in]} {
        error "views: no *C_UNIT 1 PF line in $raw"
    }
    puts $spef "*C_UNIT $scale PF"
    fcopy $in $spef
    close $in
    close $spef
    puts "views: tohp_$corner.spef with capacitance times $scale"
}
file delete $raw
