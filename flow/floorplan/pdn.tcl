# -----------------------------------------------------------------------------
# pdn.tcl : core ring, core grid and SRAM straps
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

# standard cells
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground

# SRAMs, array supply joined to VDD
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS   -pin_pattern {^VSS!$}

# pad ring
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core ring and grid
# -----------------------------------------------------------------------------

# Ring fed by the core supply pads. Its rails are 10 um wide and run side by
# side for the length of the core, so their space is 5.0 um: the kit's rule
# TM2.bR asks that much beside a TopMetal2 line wider than 5.0 um over a run
# of more than 50 um, and TopMetal1 takes the same space.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring    -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
                -core_offsets 5.0 -connect_to_pads

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal2 -width 2.2  -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM straps
# -----------------------------------------------------------------------------

# Metal5 straps across the upright Metal4 supply pins. The offset keeps every
# strap clear of the ends of the VDD! and VDDARRAY! pins, where no via fits.
# On the 256x32 macros a seventh pair would lie on the pin edge, 0.5 um
# inside it, and in route-03 the router left a short to it there (rf1), so
# they take six pairs.
define_pdn_grid -macro -name sram_2p -voltage_domains CORE -halo 10.0 \
                -cells {RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe  -grid sram_2p -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 16.5 \
                -number_of_straps 6
add_pdn_connect -grid sram_2p -layers {Metal4 Metal5}
add_pdn_connect -grid sram_2p -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name sram_1p -voltage_domains CORE -halo 10.0 \
                -cells {RM_IHPSG13_1P_512x32_c2_bm_bist}
add_pdn_stripe  -grid sram_1p -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 16.5
add_pdn_connect -grid sram_1p -layers {Metal4 Metal5}
add_pdn_connect -grid sram_1p -layers {Metal5 TopMetal1}
