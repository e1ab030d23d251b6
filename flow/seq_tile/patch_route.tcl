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

source $::env(FLOW_COMMON_TILE)/patch_layers.tcl

# The wires of every net whose pins the patch changed are removed (the
# placement stage removed most of them already), and global routing routes
# those nets and the new ones around the wires that stay, and stops on any
# overflow. The detailed router keeps every net that is still routed in its
# first passes. (Routed before the wires were removed, the changed nets kept
# their old wires as obstacles and got no guides.)
set touched 0
foreach net [$block getNets] {
    if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} {
        incr touched
    }
}
set destroyed [route_changed $block -congestion_report_file $::env(PATCH_CONGESTION) -verbose]
utl::info FLW 961 "patch_route: $touched changed nets, $destroyed more with wires removed"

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
