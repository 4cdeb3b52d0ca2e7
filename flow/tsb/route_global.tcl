# ---------------------------------------------------------------------------
# route_global.tcl  Global route capacity of the top
# ---------------------------------------------------------------------------
# M2 carries most pin access under the cells. M6 and M7 cross the slices,
# where only the via stacks to the slice straps lie below them, and are
# derated least.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10
