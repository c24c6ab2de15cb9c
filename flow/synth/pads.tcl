# -----------------------------------------------------------------------------
# pads.tcl : keep every pad through synthesis
# -----------------------------------------------------------------------------

# A pad whose core side is unread until the flow stitches the scan chains
# (scan_en) would otherwise be removed with its port left floating.
setattr -set keep 1 t:sg13g2_IOPad*
