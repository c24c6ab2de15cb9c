# -----------------------------------------------------------------------------
# corners.tcl : Liberty files of each hand-off corner
# -----------------------------------------------------------------------------

# The kit has no -40 C view of the SRAMs, so the fast corner reads their
# -55 C one, as sign-off does.
set corner_views {
    slow_1p08V_125C {cells slow_1p08V_125C pads slow_1p08V_3p0V_125C memories slow_1p08V_125C}
    typ_1p20V_25C   {cells typ_1p20V_25C   pads typ_1p2V_3p3V_25C    memories typ_1p20V_25C}
    fast_1p32V_m40C {cells fast_1p32V_m40C pads fast_1p32V_3p6V_m40C memories fast_1p32V_m55C}
}

proc corner_libraries {corner} {
    if {![dict exists $::corner_views $corner]} {
        error "corners.tcl: unknown corner $corner"
    }
    set views [dict get $::corner_views $corner]
    set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set libraries [list $cells/sg13g2_stdcell_[dict get $views cells].lib]
    lappend libraries $kit/sg13g2_io/lib/sg13g2_io_[dict get $views pads].lib
    foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
        lappend libraries $kit/sg13g2_sram/lib/${macro}_[dict get $views memories].lib
    }
    return $libraries
}

proc read_corner_libraries {corner} {
    foreach library [corner_libraries $corner] {
        read_liberty $library
    }
}
