# ==========================================================================
# post_cts.tcl : tile trunk, SRAM clocks and balance, then timing repair
# ==========================================================================

set flow_dir [file dirname [info script]]
set block    [ord::get_db_block]

source $flow_dir/tile_trunk.tcl

# --------------------------------------------------------------------------
# SRAM clock pins beside the nearest register leaf
# --------------------------------------------------------------------------
# A register leaf is driven by a tree buffer and reaches the clk port
# through buffers alone. Each SRAM gets a copy of the nearest leaf buffer,
# driven from the same net and placed at its clk pin, so that it shares the
# arrival of the ungated flops around it and can be trimmed on its own.
proc ungated_from_port {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver    ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
      [ungated_from_port $net]} {
    lappend leaves [list [$driver getInst] {*}[$driver getAvgXY]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 63 "no ungated register leaf on the clk tree"
}

foreach name $::sram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] -> x y
  set nearest  ""
  set distance inf
  foreach leaf $leaves {
    lassign $leaf buffer -> leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$length < $distance} {
      set nearest  $buffer
      set distance $length
    }
  }
  regexp {u_ram_(\d+)/} $name -> index
  set copy [odb::dbInst_create $block [$nearest getMaster] "clk_sram_$index"]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "clk_sram_${index}_net"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 64 [format "%s/clk beside %s, %.1f um away" $name [$nearest getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

source $flow_dir/leaf_split.tcl

# Cells made here, and their supply pins, leave the estimates stale, which
# the resizer's commands refuse (EST-0104) until they are made again.
global_connect
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Balance on the built tree
# --------------------------------------------------------------------------
set_propagated_clock [all_clocks]
source $flow_dir/clock_balance.tcl
global_connect
estimate_parasitics -placement

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built and balanced. The constraints are read
# once, since a second read cannot replace a delay with a reference pin.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
