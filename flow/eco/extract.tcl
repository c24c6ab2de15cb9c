# -----------------------------------------------------------------------------
# extract.tcl : extraction of the routed chip as sign-off extracts
# -----------------------------------------------------------------------------

# Sign-off extracts with the kit's rules, with per-cut resistances of its
# vias, and scales capacitance to 1.12 at the slow corner and 0.88 at the
# fast one. The stage extracts alike, so that it repairs what sign-off times.
set ::via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::corner_scale {slow 1.12 fast 0.88}

proc tohp_extract {tag} {
    set tech [ord::get_db_tech]
    set saved {}
    foreach {name ohms} $::via_ohms {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "eco: no layer $name"
        }
        lappend saved $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set raw [file join $::spef_dir eco_$tag.spef]
    write_spef $raw
    foreach {layer ohms} $saved {
        $layer setResistance $ohms
    }
    foreach {corner scale} $::corner_scale {
        set in  [open $raw]
        set out [open [file join $::spef_dir eco_${tag}_$corner.spef] w]
        set found 0
        while {[gets $in line] >= 0} {
            if {!$found && [regexp {^\*C_UNIT 1 PF$} $line]} {
                set line "*C_UNIT $scale PF"
                set found 1
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$found} {
            error "eco: no *C_UNIT 1 PF line in $raw"
        }
        read_spef -corner $corner [file join $::spef_dir eco_${tag}_$corner.spef]
    }
    file delete $raw
}
