# ==========================================================================
# vt_setup.tcl : setup repair by threshold voltage along the worst path
# ==========================================================================

# vt_setup_swaps margin twin_cmd swap_cmd ?steps?
#
# While some path has less than margin ps of setup slack, the cell with the
# largest stage delay on the worst such path that has a faster twin is
# swapped for it. {*}$twin_cmd inst gives the twin's name, or "" where the
# cell may not be swapped; {*}$swap_cmd inst twin makes the swap and reads
# the parasitics again. A twin has the outline and pins of its cell, so no
# cell moves and no wire changes. Returns the number of swaps, and stops
# with a warning when the worst path has no cell left to swap.
proc vt_setup_swaps {margin twin_cmd swap_cmd {steps 400}} {
    set count 0
    for {set step 1} {$step <= $steps} {incr step} {
        set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack]
        if {[llength $ends] == 0} { break }
        set best ""
        set best_twin ""
        set best_delay 0
        set previous ""
        foreach point [get_property [lindex $ends 0] points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
                set inst [sta::sta_to_db_inst [$pin instance]]
                set delay [expr {$arrival - $previous}]
                if {$delay > $best_delay} {
                    set twin [{*}$twin_cmd $inst]
                    if {$twin ne ""} {
                        set best $inst
                        set best_twin $twin
                        set best_delay $delay
                    }
                }
            }
            set previous $arrival
        }
        if {$best eq ""} {
            utl::warn FLW 940 "setup: no cell left to swap on the path to\
                [get_full_name [get_property [lindex $ends 0] endpoint]]"
            break
        }
        {*}$swap_cmd $best $best_twin
        incr count
    }
    return $count
}
