# ==========================================================================
# fastroute.tcl : routing layers and capacity of the top
# ==========================================================================

# Signals route M2 to M7. M8 is given to the global router with no capacity
# at all. With M7 as its top layer, the router counts M7 over each lane as
# blocked, because the lane abstract covers M1 to M6 and the layer above is
# out of range (M7 resources 818,982 against 1,960,500 with M8 in range).
# That closed the only path from the lower row to the band. No guide uses
# M8, and the detailed router is held to M7 by its own hook.
set_routing_layers -signal M2-M8 -clock M4-M8

# M7 keeps its full track count. Over the lanes it carries only straight
# wires from the lower row's pins, about 4 per um. With the 0.25 reduction
# and the straps, the gcells there kept 3 tracks or none, and 1,561 of them
# overflowed after three passes, against none at 0. The router still halves
# M7 over the lanes by itself, and pre_grt.tcl sets M7 again to undo that.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0

# M4 and M6 carry the band's east-west wires. At 0.25, 14 and 11 of their
# band gcells, of 16 to 22 tracks each, kept an overflow of 1 after 30 passes
# on the clocked database (run T7), so they keep one more track in twenty.
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M8 1.0
