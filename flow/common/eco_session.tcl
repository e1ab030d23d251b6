# ==========================================================================
# eco_session.tcl : timing session of a routed level, with its extraction
# ==========================================================================

# Sourced at the top level by a script that decides an ECO on a routed
# level (the tile's eco.tcl, the top's clock_trim.tcl). The session reads
# the routed database and times it in functional mode at SS and FF with its
# own extraction. The extraction rewrites the database's wires, so no
# database is written from such a session: the decisions go to a list,
# which a session of its own applies.
#
# Inputs (environment):
#   ECO_DB                    routed database
#   ECO_SPEF                  extracted parasitics (written)
#   ECO_SDC                   functional constraints
#   ECO_WC_LIBS, ECO_BC_LIBS  Liberty of the slow and fast corners
#   RCX_RULES, FLOW_COMMON, PLATFORM_DIR

# Liberty warnings on timing groups of output pins
suppress_message STA 1212

read_db $::env(ECO_DB)

define_corners WC BC
foreach corner {WC BC} {
    foreach library $::env(ECO_${corner}_LIBS) {
        read_liberty -corner $corner $library
    }
}

source $::env(FLOW_COMMON)/parasitics.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef -corner WC $::env(ECO_SPEF)
read_spef -corner BC $::env(ECO_SPEF)

# Functional mode: scan_en held low, as sign-off times it. The constraints
# come after the parasitics, as in sign-off, because the port budgets count
# from a reference register chosen on the clock arrivals at reading.
set ::env(SCAN_EN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
