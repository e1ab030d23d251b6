# ==========================================================================
# eco.tcl : slew and setup repair on the routed tile
# ==========================================================================

# Liberty warnings on timing groups of output pins
suppress_message STA 1212

read_db $::env(ECO_DB)

define_corners WC BC
foreach corner {WC BC} {
    foreach library $::env(ECO_${corner}_LIBS) {
        read_liberty -corner $corner $library
    }
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FLOW_COMMON)/parasitics.tcl
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Parasitics of the routed wires
# --------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef -corner WC $::env(ECO_SPEF)
read_spef -corner BC $::env(ECO_SPEF)

proc eco_report {label} {
    utl::info FLW 901 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
        $label [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report "before"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
remove_fillers
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
source $::env(TILE_FLOW)/global_route.tcl
global_route -start_incremental

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The flow repaired slew with no margin, and routed wires then took some
# nets 35% over the limit. Repair here keeps 20% of it in reserve.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 20
detailed_placement
check_placement

# Wires of every net whose pins changed or moved are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 902 "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# --------------------------------------------------------------------------
# Routes, fill and names
# --------------------------------------------------------------------------
detailed_route -verbose 1 -output_drc $::env(ECO_DRC_REPORT)
filler_placement $::env(ECO_FILL)
global_connect

# A net left with a port's name would be written as a second driver of
# that port in the netlist
source $::env(FLOW_COMMON)/port_names.tcl
rename_port_named_nets $block

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef -corner WC $::env(ECO_SPEF)
read_spef -corner BC $::env(ECO_SPEF)
eco_report "after"

write_db $::env(ECO_OUT)
