# -----------------------------------------------------------------------------
# macro_diodes.tcl : a diode beside each long net's SRAM input pin
# -----------------------------------------------------------------------------

# The stricter antenna deck does not count a driver or diode that only a
# higher metal joins to a gate, which the kit's deck and the router's check
# both do, so nets into the SRAM inputs read up to 262 against 200 in
# route-10 (worst rf1 A_ADDR[5]) while both passed. Before global routing,
# each SRAM input whose net spans more than 150 um (half-perimeter of its
# pins) gets a diode placed at the pin, which the router joins on the lower
# metals beside it. At 300 um (route-11 to route-20) the deck read route-20's
# rf1 A_ADDR[7] at 265.5 and imem0 A_BIST_ADDR[5] and [6] at 247.5 and
# 246.0, on nets of 253, 291 and 245 um whose single Metal2 run to the pin
# was most of their length, and its two other SRAM inputs over 200 (rf1
# A_DIN[14] 211.9, imem0 A_BIST_REN 216.6) on nets of 207 and 250 um. On
# route-20's placement 169 more SRAM inputs span 150 to 300 um.
set ::macro_diode_span 150.0

set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
    error "macro_diodes: no sg13g2_antennanp"
}
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
        if {$span <= $::macro_diode_span} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set cell [odb::dbInst_create $block $diode macro_diode_[incr count]]
        [$cell findITerm A] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}
global_connect
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
puts "macro_diodes: $count diodes at SRAM inputs on nets over [format %.0f $::macro_diode_span] um"
