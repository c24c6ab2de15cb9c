# -----------------------------------------------------------------------------
# antenna.edits : SRAM input nets over the strict antenna ratio
# -----------------------------------------------------------------------------

# Routed again with a jump beside the SRAM pin (run antenna-01)
reroute net15474
reroute net17852
