# -----------------------------------------------------------------------------
# scan.tcl : swap every flop for its scan twin
# -----------------------------------------------------------------------------

# scan_replace crashes on IHP once the power grid exists, so it runs here,
# before macro placement and the grid. The chains are stitched after placement.
set_dft_config -clock_mixing no_mix
scan_replace
