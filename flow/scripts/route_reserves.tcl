# ==============================================================================
# route_reserves.tcl      Global-route capacity held back per layer
# ==============================================================================

# Capacity held back for detailed routing falls with the pitch. M2 carries
# the cell pins, and M4 and above are coarse. SRAM pins fan out on M3 to M5.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10

# Over the slices the block routes M6 only for the archive bus, whose wires run
# straight on every fourth track, so M6 keeps its full capacity there.
if {$level eq "vellum_mde"} {
    set_global_routing_layer_adjustment M6 0.0
    set_global_routing_layer_adjustment M7 0.10
}
