# ---------------------------------------------------------------------------
# route_global.tcl  Global route capacity of the top
# ---------------------------------------------------------------------------
# M2 carries most pin access under the cells. M6 and M7 cross the slices,
# where only the via stacks from the M8 straps to the slice straps lie, and
# M6 is the only horizontal layer there. The stacks already take every M6
# track under an M8 strap, so M6 and M7 are not derated further: with 0.10
# on them, global route of run 010 left 2,809 overflows after two rounds,
# 2,331 of them on M6; with none, 1,729.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.0
