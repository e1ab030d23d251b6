# ==========================================================================
# vt_hold.tcl : hold repair by threshold voltage along the worst path
# ==========================================================================

# vt_hold_swaps margin twin_cmd swap_cmd undo_cmd ?steps?
#
# While some path has less than margin ps of hold slack, the cell with the
# largest stage delay on the worst such path that has a slower twin, or
# else the flop that launches it, is swapped for it; a path with no such
# cell left gives way to the next worst. {*}$twin_cmd inst gives the twin's name, or "" where the cell may
# not be swapped; {*}$swap_cmd inst twin makes the swap and reads the
# parasitics again, and returns 0 where the swap broke a floor of the
# caller's, which {*}$undo_cmd inst master then reverts. A cell is tried
# once. A twin has the outline and pins of its cell, so no cell moves and
# no wire changes. Returns the number of swaps kept, and warns of each path
# left under the margin with no cell to swap.
proc vt_hold_swaps {margin twin_cmd swap_cmd undo_cmd {steps 200}} {
    set count 0
    set tried {}
    for {set step 1} {$step <= $steps} {incr step} {
        # The paths are read out first: a timing query made by twin_cmd
        # frees the path ends that find_timing_paths returned
        set paths {}
        foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                         -slack_max $margin -sort_by_slack] {
            set stages {}
            set previous ""
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
                    # The launching flop's output opens the path: it comes
                    # last, with no stage delay of its own
                    set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
                    lappend stages [list [sta::sta_to_db_inst [$pin instance]] $delay]
                }
                set previous $arrival
            }
            lappend paths [list [format "%s (%.1f ps)" [get_full_name [get_property $end endpoint]] \
                                     [get_property $end slack]] $stages]
        }
        set best ""
        set stuck {}
        foreach path $paths {
            lassign $path label stages
            foreach stage [lsort -real -decreasing -index 1 $stages] {
                lassign $stage inst delay
                if {[$inst getName] in $tried} { continue }
                set twin [{*}$twin_cmd $inst]
                if {$twin ne ""} {
                    set best $inst
                    set best_twin $twin
                    break
                }
            }
            if {$best ne ""} { break }
            lappend stuck $label
        }
        if {$best eq ""} {
            foreach label $stuck {
                utl::warn FLW 941 "hold: no cell left to swap on the path to $label"
            }
            break
        }
        lappend tried [$best getName]
        set master [[$best getMaster] getName]
        if {[{*}$swap_cmd $best $best_twin]} {
            incr count
        } else {
            {*}$undo_cmd $best $master
        }
    }
    return $count
}

# The slower twin of a cell whose output keeps floor + 20 ps of setup, or "".
# Clock gates, latches and cells on the clock network are left alone; a
# flop's clock pin is on that network, but a slower flop delays only what
# it launches.
proc vt_slower_twin {inst floor} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DHL|DLL|ICG)} $name]} { return "" }
    set flop [regexp {^(S?DFF|SDF)} $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && !($flop && [$iterm getIoType] eq "INPUT")} { return "" }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
            if {$slack ne "" && $slack < $floor + 20.0} { return "" }
        }
    }
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            set twin [string range $name 0 end-[string length $from]]$to
            return [expr {[[ord::get_db] findMaster $twin] ne "NULL" ? $twin : ""}]
        }
    }
    return ""
}
