# ==========================================================================
# clock_trim.tcl : clock arrivals and slew evened out on the routed top by Vt
# ==========================================================================

# The balance after global routing sets the top's registers, SRAMs and
# tiles on one arrival, but the routed wires move the groups apart again:
# the last build's extracted top read 105 ps of chip-wide skew, with the top
# registers earliest and the tiles' registers latest. Here, on the routed
# database with its own extraction, clock buffers whose sinks all arrive
# early are swapped for their RVT twin, which is slower and has the same
# outline and pins: no cell moves and no wire changes. The pass runs from
# each clock port down, so that a delay common to many sinks goes in once, and
# a swap that makes any of its sinks the latest of the chip is undone.
#
# Inputs (environment):
#   ECO_DB, ECO_SPEF, ECO_SDC, ECO_WC_LIBS, ECO_BC_LIBS, as for
#                              eco_session.tcl (Liberty with the tile views)
#   TRIM_SWAPS                 list of the swaps, for eco_apply.tcl (written)
#   TRIM_TARGET_PS             chip-wide spread of clk to reach at the slow
#                              corner
#   TRIM_HOST_TARGET_PS        the same for host_clk
#   TRIM_SLEW_TARGET_PS        slew to reach on every signal pin
#   TRIM_SETUP_TARGET_PS       setup slack to reach at the slow corner
#   TRIM_HOLD_TARGET_PS        hold slack to reach at the fast corner
#   TRIM_SETUP_FLOOR_PS        setup and hold slack that a swap must leave,
#   TRIM_HOLD_FLOOR_PS         or what there was before, if less
#   TRIM_REPORT                list of the swaps and the spreads (written)

source [file join [file dirname [info script]] clock_lib.tcl]
source $::env(FLOW_COMMON)/vt_setup.tcl
source $::env(FLOW_COMMON)/eco_session.tcl

set block  [ord::get_db_block]
set target $::env(TRIM_TARGET_PS)
set insertion {}
foreach corner {WC BC} {
  dict set insertion $corner [tile_insertion [lsearch -inline $::env(ECO_${corner}_LIBS) *seq_tile_${corner}.lib]]
}

# --------------------------------------------------------------------------
# A clock's tree: cells from the port down, and the sinks below each
# --------------------------------------------------------------------------
proc walk {net} {
  global order below sinks
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_sink $iterm]} {
      lappend found $iterm
      lappend sinks $iterm
    } elseif {![regexp {^(S?DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
      # A buffer, inverter or clock gate of the tree; a dummy load has no
      # output
      lappend order $inst
      set under {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend under {*}[walk [$output getNet]]
        }
      }
      dict set below [$inst getName] $under
      lappend found {*}$under
    }
  }
  return $found
}

# {low high} arrival window of a sink in ps: a tile's registers span its
# view's insertion delay after the pin
proc window {iterm corner} {
  global insertion clock
  set time [clock_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $corner $clock]
  if {$time eq ""} {
    utl::error FLW 111 "clock_trim: no $clock arrival at [[$iterm getInst] getName]"
  }
  if {[[[$iterm getInst] getMaster] getName] eq "seq_tile"} {
    lassign [dict get $insertion $corner] low high
    return [list [expr {$time + $low}] [expr {$time + $high}]]
  }
  return [list $time $time]
}

# {lowest highest} over a list of sinks, on arrivals brought up to date
proc span {iterms corner} {
  sta::worst_slack_cmd max
  set lows  {}
  set highs {}
  foreach iterm $iterms {
    lassign [window $iterm $corner] low high
    lappend lows $low
    lappend highs $high
  }
  return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
}

proc summary {label} {
  global sinks clock
  set line "$clock $label"
  foreach corner {WC BC} {
    lassign [span $sinks $corner] low high
    append line [format ", %s %.1f to %.1f ps (%.1f)" $corner $low $high [expr {$high - $low}]]
  }
  append line [format ", setup WNS %.1f ps, hold WNS %.1f ps" \
                 [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
  utl::info FLW 112 $line
  return $line
}

# --------------------------------------------------------------------------
# Trim
# --------------------------------------------------------------------------
# clk is trimmed to its target; host_clk, whose port budgets count from its
# registers' mean arrival, to its own: the last build's latest host register
# sat 27 ps after that mean and missed hold from its input port by 3.9 ps.
set setup_floor  $::env(TRIM_SETUP_FLOOR_PS)
set hold_floor   $::env(TRIM_HOLD_FLOOR_PS)
set setup_before [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_before  [expr {1e12 * [sta::worst_slack_cmd min]}]
set lines {}
set swaps {}
set applied {}
foreach {clock target} [list clk $::env(TRIM_TARGET_PS) host_clk $::env(TRIM_HOST_TARGET_PS)] {
  set order {}
  set below {}
  set sinks {}
  walk [[$block findBTerm $clock] getNet]
  utl::info FLW 110 "clock_trim: [llength $order] cells and [llength $sinks] sinks on $clock"
  lappend lines [summary "before"]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set count 0
    foreach buffer $order {
      set name [[$buffer getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin] || [[ord::get_db] findMaster $twin] eq "NULL"} {
        continue
      }
      set under [dict get $below [$buffer getName]]
      if {![llength $under]} { continue }
      lassign [span $sinks WC] chip_low chip_high
      lassign [span $under WC] low high
      # Sinks below the floor of the target window, and room under the
      # clock's latest arrival
      if {$low > $chip_high - $target - 2.0 || $high > $chip_high - 4.0} { continue }
      replace_cell [get_cells [$buffer getName]] $twin
      lassign [span $under WC] new_low new_high
      # The swap delays what its registers launch: it stands only while the
      # chip keeps its setup and hold floors
      if {$new_high > $chip_high + 0.5 ||
          1e12 * [sta::worst_slack_cmd max] < min($setup_floor, $setup_before) ||
          1e12 * [sta::worst_slack_cmd min] < min($hold_floor, $hold_before)} {
        replace_cell [get_cells [$buffer getName]] $name
        continue
      }
      lappend applied [list [$buffer getName] $name $twin $clock]
      lappend swaps [format "%s %s %s %s %d sinks, %.1f to %.1f ps -> %.1f to %.1f ps" $clock \
                       [$buffer getName] $name $twin [llength $under] $low $high $new_low $new_high]
      incr count
    }
    lappend lines [summary "pass $pass: $count buffers swapped"]
    if {$count == 0} { break }
  }
}

# --------------------------------------------------------------------------
# Slew
# --------------------------------------------------------------------------
# The routed wires can leave a net over the slew limit that repair saw under
# it: in the last build, cw_data[40] read 351.9 ps at SS at sign-off, behind
# a BUFx2 RVT with 22 fF of wire to the port. The driver of each signal net
# with a pin over the target becomes its faster twin, RVT to LVT and then
# LVT to SLVT, while its output keeps the hold floor.
proc faster_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(S?DFF|SDF|DHL|DLL|ICG)} $name]} { return "" }
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set twin [string range $name 0 end-[string length $from]]$to
      return [expr {[[ord::get_db] findMaster $twin] ne "NULL" ? $twin : ""}]
    }
  }
  return ""
}

proc output_hold {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [sta::find_pin [$iterm getName]] slack_min]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

set_max_transition $::env(TRIM_SLEW_TARGET_PS) [current_design]
for {set round 1} {$round <= 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} { continue }
    set term [$block findITerm $name]
    if {$term eq "NULL"} { set term [$block findBTerm $name] }
    if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getSigType] eq "CLOCK"} { continue }
    foreach iterm [[$term getNet] getITerms] {
      if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
    }
  }
  set count 0
  foreach inst [dict values $drivers] {
    set name [[$inst getMaster] getName]
    set twin [faster_twin $inst]
    if {$twin eq "" || [output_hold $inst] < $hold_floor + 5.0} { continue }
    replace_cell [get_cells [$inst getName]] $twin
    lappend applied [list [$inst getName] $name $twin slew]
    lappend swaps [format "slew %s %s %s" [$inst getName] $name $twin]
    incr count
  }
  lappend lines "slew round $round: [dict size $drivers] drivers of nets over $::env(TRIM_SLEW_TARGET_PS) ps, $count swapped"
  utl::info FLW 113 [lindex $lines end]
  if {$count == 0} { break }
  # The timer reads the swapped cells' nets right only once the parasitics
  # are read again
  foreach corner {WC BC} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
# The SDC's limit again
set_max_transition 320 [current_design]
lappend lines [summary "after the slew swaps"]

# --------------------------------------------------------------------------
# Setup
# --------------------------------------------------------------------------
# The last build met setup at SS by 4.4 ps, on a clock gate's enable in the
# bridge. Cells on the worst paths under the target become their faster
# twin, off the clock network and while their output keeps the hold floor.
proc setup_twin {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  if {[output_hold $inst] < $::hold_floor + 5.0} { return "" }
  return [faster_twin $inst]
}
proc setup_swap {inst twin} {
  set name [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] $twin
  lappend ::applied [list [$inst getName] $name $twin setup]
  lappend ::swaps [format "setup %s %s %s" [$inst getName] $name $twin]
  foreach corner {WC BC} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
set count [vt_setup_swaps $::env(TRIM_SETUP_TARGET_PS) setup_twin setup_swap]
lappend lines "setup: $count cells swapped on paths under $::env(TRIM_SETUP_TARGET_PS) ps"
utl::info FLW 114 [lindex $lines end]
lappend lines [summary "after the setup swaps"]

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------
# The routed wires can take hold slack that repair left after global
# routing: the last build read 19.7 ps there and -5.7 ps at sign-off's FF,
# on ten paths from the bridge's write registers through the SRAM muxes
# into the SRAMs' write data and on scan paths into the codeword
# registers. Cells on the worst paths under the target, the launching flop
# included, become their slower twin, SLVT to LVT and then LVT to RVT, off
# the clock network and while their output keeps 20 ps of setup above the
# floor; a swap that takes the chip below its setup floor is undone.
source $::env(FLOW_COMMON)/vt_hold.tcl
set setup_before_hold [expr {1e12 * [sta::worst_slack_cmd max]}]
proc slower_twin {inst} {
  return [vt_slower_twin $inst $::setup_floor]
}
proc reread_parasitics {} {
  foreach corner {WC BC} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
proc hold_swap {inst twin} {
  set name [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] $twin
  reread_parasitics
  if {1e12 * [sta::worst_slack_cmd max] < min($::setup_floor, $::setup_before_hold)} {
    return 0
  }
  lappend ::applied [list [$inst getName] $name $twin hold]
  lappend ::swaps [format "hold %s %s %s" [$inst getName] $name $twin]
  return 1
}
proc hold_undo {inst master} {
  replace_cell [get_cells [$inst getName]] $master
  reread_parasitics
}
set count [vt_hold_swaps $::env(TRIM_HOLD_TARGET_PS) slower_twin hold_swap hold_undo]
lappend lines "hold: $count cells swapped on paths under $::env(TRIM_HOLD_TARGET_PS) ps"
utl::info FLW 115 [lindex $lines end]
lappend lines [summary "after the hold swaps"]

set report [open $::env(TRIM_REPORT) w]
puts $report "# Clock trim on the routed top (generated by flow/seq_top/clock_trim.tcl)"
puts $report "# spreads at the slow (WC) and fast (BC) corner, tiles at their view's insertion"
foreach line $lines { puts $report "# $line" }
puts $report "# clock, buffer, master before, master after, sinks below, their window before -> after (WC);"
puts $report "# slew, setup or hold, cell, master before, master after"
foreach line $swaps { puts $report $line }
close $report

# The swaps in the order made, for eco_apply.tcl, which applies them to the
# routed database in a session of its own: extract_parasitics drops the
# wires' patches, and a database written from this session lost them
# (sign-off's routing check read 8,326 minimum-area misses on M2 alone)
set list [open $::env(TRIM_SWAPS) w]
puts $list "# Threshold-voltage swaps on the routed top (generated by flow/seq_top/clock_trim.tcl)"
puts $list "# instance, master before, master after, reason"
# Each line is a Tcl list, so that a name with an escaped separator, such
# as a clock buffer named after a net inside a module, reads back as
# written.
foreach entry $applied { puts $list $entry }
close $list
