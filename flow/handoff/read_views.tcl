# -----------------------------------------------------------------------------
# read_views.tcl : abstract, timing models and netlist read back
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set out      $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# The kit's cells are read from LEF alone, without Liberty.
suppress_message ORD 2011

read_lef -tech    $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/sg13g2_io.lef
read_lef -library $platform/lef/bondpad_70x70.lef
read_lef -library $memories/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef -library $memories/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

read_lef -library $out/tohp.lef
set master [[ord::get_db] findMaster tohp]
if {$master eq "NULL"} {
    error "read_views: no macro tohp in tohp.lef"
}
set pins {}
foreach terminal [$master getMTerms] {
    if {[llength [$terminal getMPins]] == 0} {
        error "read_views: pin [$terminal getName] of tohp.lef has no shape"
    }
    dict set pins [$terminal getName] [string tolower [$terminal getIoType]]
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "read_views: tohp.lef macro %.2f x %.2f um with %d pins" \
    [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}] [dict size $pins]]

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

# Every model must carry the abstract's pins with the same directions.
foreach corner [dict keys $::corner_views] {
    read_liberty $out/tohp_$corner.lib
    set ports {}
    foreach port [get_lib_pins tohp_$corner/tohp/*] {
        if {![$port is_bus]} {
            dict set ports [get_name $port] [get_property $port direction]
        }
    }
    foreach name [lsort [dict keys $pins]] {
        if {![dict exists $ports $name]} {
            error "read_views: tohp_$corner.lib lacks pin $name"
        }
        if {[dict get $ports $name] ne [dict get $pins $name]} {
            error "read_views: $name is [dict get $ports $name] in tohp_$corner.lib and [dict get $pins $name] in tohp.lef"
        }
    }
    if {[dict size $ports] != [dict size $pins]} {
        error "read_views: tohp_$corner.lib has [dict size $ports] pins, tohp.lef [dict size $pins]"
    }
    puts "read_views: tohp_$corner.lib matches tohp.lef"
}

# -----------------------------------------------------------------------------
# Physical netlist
# -----------------------------------------------------------------------------

read_verilog $out/tohp_physical.v
link_design tohp
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {![dict exists $pins [$port getName]]} {
        error "read_views: port [$port getName] of tohp_physical.v is not in tohp.lef"
    }
}
if {[llength [$block getBTerms]] != [dict size $pins]} {
    error "read_views: tohp_physical.v has [llength [$block getBTerms]] ports, tohp.lef [dict size $pins]"
}
puts "read_views: tohp_physical.v [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
