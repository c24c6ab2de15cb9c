# -----------------------------------------------------------------------------
# layers.tcl : global routing capacity by layer
# -----------------------------------------------------------------------------

# Metal2 carries the pin access and Metal3 the short hops, so the global
# router leaves them more room and the detailed router converges sooner.
# With the gates' repeater chains from the trunk starts and the SRAM input
# diodes, route-12's first global route ended with 81 overflows (Metal2 to
# Metal5 alike) in the channels between dmem0, dmem1 and rf1 at 0.65, 0.50,
# 0.15 and 0.15, and with 16 (Metal2 2, Metal3 8, Metal5 6) at 0.60, 0.45,
# 0.10 and 0.10, all at the edges of rf1 and dmem0 facing each other. The
# respin's netlist left 54 there at 0.55, 0.40, 0.10 and 0.05, horizontal
# wires in the band between rf1's bottom edge and dmem0's top corner one or
# two tracks over, and none with Metal2 and Metal3 at 0.50 and 0.30 and
# Metal5 unreduced (route-17).
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.00
set_routing_layers -signal Metal2-Metal5
