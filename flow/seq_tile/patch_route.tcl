# ==========================================================================
# patch_route.tcl : changed nets routed again, fill and supplies restored
# ==========================================================================

# Liberty warnings on timing groups of output pins
suppress_message STA 1212

read_db $::env(PATCH_DB)
set block [ord::get_db_block]
foreach library $::env(PATCH_WC_LIBS) {
    read_liberty $library
}

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------

# The layers and capacities of the build's global route
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.15

# A net whose pins the patch changed loses its wires first. Global routing
# then routes every net without wires, the new and the changed ones, around
# the wires that stay, and gives them their guides; the detailed router
# keeps every net that is still routed in its first passes. (Routed before
# the wires were removed, the changed nets kept their old wires as
# obstacles and got no guides.)
set touched 0
set destroyed 0
foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
        continue
    }
    incr touched
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 961 "patch_route: $touched changed nets, $destroyed with wires removed"

global_route -congestion_report_file $::env(PATCH_CONGESTION) -verbose

detailed_route -output_drc $::env(PATCH_DRC) -verbose 1

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_COMMON)/supplies.tcl
check_placement -verbose

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    utl::error FLW 962 "patch_route: $unrouted nets without wires"
}
utl::info FLW 963 "patch_route: every net routed"
write_db $::env(PATCH_OUT)
