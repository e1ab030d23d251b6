# ==========================================================================
# eco.tcl : slew, setup and hold repair on the routed tile by Vt
# ==========================================================================

# The routed tile's last misses are a few picoseconds of setup and of slew.
# Every cell of the kit comes in three threshold voltages with the same
# outline and pins, so a cell swapped for its SLVT twin keeps its wires:
# the repair changes no placement and no routing, only the masters, and
# the GDS is streamed again. Flops and the clock network are left alone.
#
# This session times the routed tile with its own extraction and writes
# the list of swaps; eco_apply.tcl applies the list to the routed database
# in a session of its own. The extraction rewrites the database's wires:
# written from this session, the tile's GDS lost a wire on M2.
#
# Inputs (environment):
#   ECO_DB                    routed database
#   ECO_SPEF                  extracted parasitics (written)
#   ECO_SDC                   functional constraints
#   ECO_WC_LIBS, ECO_BC_LIBS  Liberty of the slow and fast corners
#   ECO_SETUP_MARGIN          setup slack to reach, ps
#   ECO_HOLD_MARGIN           hold slack that a swapped cell must keep, ps
#   ECO_SLEW_TARGET           slew to reach on every pin, ps
#   ECO_HOLD_TARGET           hold slack to reach, ps
#   ECO_REPORT                list of the swaps (written)
#   RCX_RULES, FLOW_COMMON, PLATFORM_DIR

# The session: routed database, both corners, functional mode, extraction
source $::env(FLOW_COMMON)/eco_session.tcl
source $::env(FLOW_COMMON)/vt_setup.tcl

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set slew_target  $::env(ECO_SLEW_TARGET)

proc eco_report {label} {
    utl::info FLW 901 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew violations" \
        $label [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
        [sta::max_slew_violation_count]]
}
eco_report "before"

# --------------------------------------------------------------------------
# Swaps
# --------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set swaps {}

# The SLVT twin of a combinational cell off the clock network, or ""
proc slvt_twin {inst} {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master getType] ne "CORE"} { return "" }
    set name [$master getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} { return "" }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    # Flops, latches and clock gates
    if {[regexp {^(ASYNC_)?(S?DFF|SDF|DHL|DLL|ICG)} $name]} { return "" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
    }
    return $twin
}

# Hold slack at the cell's output, so that a swap does not create a miss
proc hold_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set pin [sta::find_pin [$iterm getName]]
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc swap {inst twin reason} {
    global swaps
    set from [[$inst getMaster] getName]
    set hold [format %.1f [hold_slack $inst]]
    replace_cell [get_cells [$inst getName]] $twin
    lappend swaps [list [$inst getName] $from $twin $reason $hold]
}

# Pins over the slew target, and the flat nets that they are on
proc slew_nets {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} { continue }
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    return $nets
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

# Slew: the driver of each net over the target becomes SLVT, whose output
# stage is stronger. The kit's limit is 320 ps; the target keeps a margin
# below it for the sign-off extraction.
set_max_transition $slew_target [current_design]
for {set round 1} {$round <= 2} {incr round} {
    set count 0
    set nets [slew_nets]
    foreach net [dict values $nets] {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { continue }
        set inst [$driver getInst]
        set twin [slvt_twin $inst]
        if {$twin ne "" && [hold_slack $inst] > $hold_margin} {
            swap $inst $twin slew
            incr count
        }
    }
    utl::info FLW 903 "slew round $round: [dict size $nets] nets over $slew_target ps, $count drivers swapped"
    if {$count == 0} { break }
}

# After replace_cell the timer reads setup slacks hundreds of ps off until
# the parasitics are read again (-442 ps in a trial whose database read
# +20.7 ps in a session of its own)
proc reread_parasitics {} {
    foreach corner {WC BC} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}
reread_parasitics

# Nets still over the target after their driver's swap
utl::info FLW 907 "slew: [dict size [slew_nets]] nets over $slew_target ps after the swaps"

# Setup: on the worst path, the slowest cell that has a twin, one at a time,
# with the parasitics read again after each swap
proc setup_twin {inst} {
    global hold_margin
    set twin [slvt_twin $inst]
    if {$twin ne "" && [hold_slack $inst] > $hold_margin} { return $twin }
    return ""
}
proc setup_swap {inst twin} {
    swap $inst $twin setup
    reread_parasitics
}
vt_setup_swaps $setup_margin setup_twin setup_swap
utl::info FLW 905 "setup: [llength [lsearch -all -index 3 $swaps setup]] cells swapped"
reread_parasitics

# Hold: scan hops are repaired to a smaller margin than other paths, and a
# few lose more than it on the routed wires. Cells on the worst paths under
# the target, the launching flop included, become their slower twin while
# their output keeps 20 ps of setup above the margin; a swap that takes
# the tile under it is undone.
source $::env(FLOW_COMMON)/vt_hold.tcl
set setup_before_hold [expr {1e12 * [sta::worst_slack_cmd max]}]
proc hold_twin {inst} {
    return [vt_slower_twin $inst $::setup_margin]
}
proc hold_swap {inst twin} {
    swap $inst $twin hold
    reread_parasitics
    return [expr {1e12 * [sta::worst_slack_cmd max] >= min($::setup_margin, $::setup_before_hold)}]
}
proc hold_undo {inst master} {
    global swaps
    replace_cell [get_cells [$inst getName]] $master
    set swaps [lrange $swaps 0 end-1]
    reread_parasitics
}
set count [vt_hold_swaps $::env(ECO_HOLD_TARGET) hold_twin hold_swap hold_undo]
utl::info FLW 906 "hold: $count cells swapped on paths under $::env(ECO_HOLD_TARGET) ps"

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

set report [open $::env(ECO_REPORT) w]
puts $report "# Threshold-voltage swaps on the routed tile (generated by flow/seq_tile/eco.tcl)"
puts $report "# instance, master before, master after, reason, hold slack at the output before (ps)"
foreach entry $swaps { puts $report [list {*}$entry] }
close $report

# The kit's own limit again
set_max_transition 320 [current_design]
eco_report "after, functional mode"
# The shift paths, as the flow times them, for hold
unset_case_analysis [get_ports scan_en]
eco_report "after, scan_en free"
