# -----------------------------------------------------------------------------
# parasitics.tcl : wire and via RC for the flow's estimates
# -----------------------------------------------------------------------------

# The stock values gave routed nets about two thirds of the capacitance that
# sign-off extracts and five times the kit's wire resistance, with a tenth of
# its via resistance (runs/corr-01.rst). Resistance here is the kit's own:
# 0.103 ohm per square at the minimum width, and the technology LEF's cut
# resistances, which sign-off also uses. Capacitance is the stock value times
# a factor fitted to the extraction of a routed chip, then scaled per corner
# as sign-off scales the extraction.
set wire_fit(route)  1.34
set wire_fit(clock)  1.50
set wire_fit(signal) 1.28
set corner_scale    {slow 1.12 fast 0.88 typ 1.00}

set metal_ohms {
    Metal1 8.44e-4
    Metal2 5.15e-4
    Metal3 5.15e-4
    Metal4 5.15e-4
    Metal5 5.15e-4
}
set metal_cap {
    Metal1 1.00e-10
    Metal2 1.69121e-04
    Metal3 1.82832e-04
    Metal4 1.66454e-04
    Metal5 8.57431e-05
}
set via_ohms {
    Via1    2.0e-2
    Via2    2.0e-2
    Via3    2.0e-2
    Via4    2.0e-2
    TopVia1 4.0e-3
    TopVia2 2.2e-3
}

# corners of the session, or one unnamed slow corner
set corners {}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set settings {}
if {[llength $corners] == 0} {
    lappend settings {} [dict get $corner_scale slow]
}
foreach corner $corners {
    lappend settings [list -corner $corner] [dict get $corner_scale $corner]
}

foreach {corner_args scale} $settings {
    foreach {layer ohms} $metal_ohms {
        set cap [expr {[dict get $metal_cap $layer] * $wire_fit(route) * $scale}]
        set_layer_rc {*}$corner_args -layer $layer -resistance $ohms -capacitance $cap
    }
    foreach {via ohms} $via_ohms {
        set_layer_rc {*}$corner_args -via $via -resistance $ohms
    }

    # Placement estimates, Metal2 and Metal3 wiring with a via every 20 um.
    # At 1.50 the signal nets under 100 fF read about 1.58 times their
    # extraction and those over 100 fF 1.18 times (runs/place-07.rst). The
    # signal factor is the lowest at which the nets over 100 fF together
    # still read no lighter than extracted, because design-rule repair must
    # see their full load (route-06, route-08). Clock nets keep 1.50.
    foreach {kind fit} {signal signal clock clock} {
        set place_cap [expr {1.76e-4 * $wire_fit($fit) * $scale}]
        set_wire_rc {*}$corner_args -$kind -resistance 1.5e-3 -capacitance $place_cap
    }
}
