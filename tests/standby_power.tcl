# -----------------------------------------------------------------------------
# standby_power.tcl : chip power of one activity window
# -----------------------------------------------------------------------------

set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set work $::env(POWER_WORK)
set name $::env(POWER_NAME)

# -----------------------------------------------------------------------------
# Typical corner
# -----------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_db $::env(POWER_DATABASE)

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# The tree's buffers carry the names that clock tree synthesis gives them.
set clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set SIGNOFF_MODE func
read_sdc $::env(POWER_SDC)
puts "standby_power: $name clock tree [expr {$clock_tree_built ? {propagated} : {ideal}}]"

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

read_vcd -scope tohp_tb/dut $::env(POWER_VCD)

report_activity_annotation > $work/$name.annotation.rpt
set annotated 0
set pins      0
set file [open $work/$name.annotation.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+(\d+)$} $line -> source count]} {
        incr pins $count
        if {$source eq "vcd"} {
            set annotated $count
        }
    }
}
close $file

# -----------------------------------------------------------------------------
# Power groups
# -----------------------------------------------------------------------------

report_power -digits 4 > $work/$name.power.rpt
set groups [dict create]
set file [open $work/$name.power.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
        dict set groups $group $total
    }
}
close $file

set line "standby_power: $name"
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        error "standby_power: no $group line in $work/$name.power.rpt"
    }
    append line " [string tolower $group] [dict get $groups $group]"
}
puts "$line annotated $annotated pins $pins"
