# ==========================================================================
# port_names.tcl : nets that carry a port's name without being its net
# ==========================================================================

# After scan reordering, the net that the synthesized netlist named after a
# scan output stays on the chain's former last flop when the port moves to
# the new last one. The netlist writer then gives the port two drivers: its
# own net and the net of the same name. Such a net is renamed.
proc rename_port_named_nets {block} {
    set renamed 0
    foreach net [$block getNets] {
        set bterm [$block findBTerm [$net getName]]
        if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
            regsub -all {[\[\]]} [$net getName] "_" name
            $net rename "${name}internal"
            incr renamed
        }
    }
    return $renamed
}

# As a stage of its own: rename in the database named by PORT_NAMES_DB
if {[info exists ::env(PORT_NAMES_DB)]} {
    read_db $::env(PORT_NAMES_DB)
    set renamed [rename_port_named_nets [ord::get_db_block]]
    utl::info FLW 845 "port_names: $renamed nets renamed"
    write_db $::env(PORT_NAMES_DB)
}
