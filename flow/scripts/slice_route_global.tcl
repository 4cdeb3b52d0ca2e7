# ---------------------------------------------------------------------------
# slice_route_global.tcl  Global route capacity of the slice
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

# Clock nets without the double-spacing rule
# The 48 row clock gates stand together beside the compare logic, and their
# root nets leave that spot on M4 alone. With the tree's double-spacing rule
# each takes three tracks there, which left about 25,000 tracks of overflow in a
# few gcells. The nets are routed at the normal rule instead.
set relaxed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
utl::info FLW 951 "$relaxed clock nets routed at the default rule."

# Layer capacity
# M2 carries most pin access under the cells, so it is derated more than the
# layers above it, which leaves the detailed router room to reach the pins.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-M5 0.20
