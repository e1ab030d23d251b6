# ==========================================================================
# patch_layers.tcl : the layers and capacities of the build's global route
# ==========================================================================

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.15

# Removes the wires of every net whose pins the patch changed and routes
# them globally, with the new nets, around the wires that stay; gives the
# count of nets whose wires it removed. Global routing routes only nets
# without wires and takes the others' wires as obstacles.
proc route_changed {block args} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    global_route {*}$args
    return $destroyed
}
