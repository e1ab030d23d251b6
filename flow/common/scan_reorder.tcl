# ==========================================================================
# scan_reorder.tcl : scan chains reordered by clock tree leaf
# ==========================================================================

# The chains are stitched by location before the tree exists, so most hops
# join flops on different leaves, and each such hop needs hold buffers for
# the skew between them. With the tree built, each chain keeps its flops but
# takes those of one leaf net in a row, and the leaves in the order of their
# mean place along the old chain. Only the hops between leaves then see skew.

set block   [ord::get_db_block]
set chains  $::env(SCAN_CHAINS)
set buffer  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The flop whose scan input a net reaches, directly or through buffers
proc next_in_chain {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc leaf_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_changes {order} {
    set changes 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[leaf_of [lindex $order $index]] ne [leaf_of [lindex $order [expr {$index - 1}]]]} {
            incr changes
        }
    }
    return $changes
}

# A port buffer between a port and the net it shares with other pins. The
# buffer and its net take different names, because SPEF writes a net's
# nodes as NET:INDEX and a reader takes a name that is also an instance's
# for a pin of that instance.
proc buffer_port {block master bterm direction} {
    set net  [$bterm getNet]
    regsub -all {[\[\]]} [$bterm getName] "_" name
    set inst [odb::dbInst_create $block $master ${name}buffer]
    set port_net [odb::dbNet_create $block ${name}buffered]

    if {$direction eq "input"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $port_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $port_net
    } else {
        $bterm disconnect
        $bterm connect $port_net
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $port_net

        # A net left with the port's name is written as a second driver of
        # that port in the netlist
        if {[$net getName] eq [$bterm getName]} {
            $net rename ${name}chain
        }
    }

    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $inst setLocation [$box xMin] [[$block getCoreArea] yMin]
    $inst setPlacementStatus PLACED
    return $port_net
}

set not_last {}
if {[info exists ::env(SCAN_NOT_LAST)]} {
    set not_last $::env(SCAN_NOT_LAST)
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # Chain as stitched
    set order {}
    set inst  [next_in_chain [$scan_in getNet]]
    while {$inst ne ""} {
        lappend order $inst
        if {[llength $order] > [llength [$block getInsts]]} {
            utl::error FLW 840 "scan_reorder: chain $chain does not end"
        }
        set inst [next_in_chain [[$inst findITerm QN] getNet]]
    }
    if {![llength $order]} {
        utl::error FLW 841 "scan_reorder: chain $chain holds no flop"
    }
    set before [leaf_changes $order]

    # Leaves in order of their mean place
    set groups {}
    set index  0
    foreach inst $order {
        dict lappend groups [leaf_of $inst] [list $index $inst]
        incr index
    }
    set ranked {}
    dict for {leaf members} $groups {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -real -index 0 $ranked] {
        foreach member [lindex $group 1] {
            lappend order [lindex $member 1]
        }
    }

    # A synchronizer first stage must not end the chain
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
        if {![matches_any [[lindex $order $index] getName] $not_last]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 842 "scan_reorder: chain $chain holds synchronizer first stages only"
    }
    set kept  [lindex $order $index]
    set order [lreplace $order $index $index [lindex $order $end]]
    set order [lreplace $order $end $end $kept]

    # Restitch through port buffers
    set previous [buffer_port $block $buffer $scan_in input]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    if {[$scan_out getNet] ne $previous} {
        $scan_out disconnect
        $scan_out connect $previous
    }
    buffer_port $block $buffer $scan_out output

    utl::info FLW 843 "scan_reorder: chain $chain holds [llength $order] flops, leaf changes $before before and [leaf_changes $order] after"
}

# Repair buffers that served only a moved scan input. The tree's dummy
# loads have no output net and stay.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set removed 1
        }
    }
}
