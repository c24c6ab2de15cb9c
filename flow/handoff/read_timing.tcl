# -----------------------------------------------------------------------------
# read_timing.tcl : netlist, parasitics and SDC read back
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set out    $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)

read_corner_libraries $corner
read_verilog $out/tohp.v
link_design tohp
read_spef $out/tohp_$corner.spef
report_parasitic_annotation
read_sdc $out/tohp_$mode.sdc

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clocks {}
foreach clock [get_clocks *] {
    if {![get_property $clock is_propagated]} {
        error "read_timing: [get_name $clock] is not propagated in tohp_$mode.sdc"
    }
    lappend clocks [get_name $clock]
}
if {[lsort $clocks] ne {add_clk core_clk drop_clk rx_clk tx_clk}} {
    error "read_timing: tohp_$mode.sdc defines the clocks $clocks"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "read_timing: %s %s setup %.3f ns hold %.3f ns" $corner $mode $setup $hold]
