# ==========================================================================
# scan_stitch.tcl : top scan flops into the tiles' chains
# ==========================================================================

# The RTL joins scan_in[k] to tile k's first chain and tile k's last chain
# to scan_out[k]. The top's own scan flops go behind tile k, in the chain
# whose tile is nearest, so that every tile input stays as the RTL has it.
# A low-transparent lockup latch on clk follows the tile's last chain, whose
# clock arrives at a different time. The host_clk flops come first in chain
# 0, and a lockup latch on host_clk hands their last bit to the clk flops,
# so that the chain ends on clk as scan_out[0] is timed. A synchronizer's
# first stage never ends a chain. A chain without top flops runs from the tile straight to its port.

set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# The clock port behind a register, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc add_lockup {block master name clock data x y} {
  set latch [odb::dbInst_create $block $master $name]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
  [$latch findITerm D] connect $data
  set net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $net
  return $net
}

# --------------------------------------------------------------------------
# Tiles and the spine's middle
# --------------------------------------------------------------------------
set tiles {}
set spine_middle 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "seq_tile" && [regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
    dict set tiles $index $inst
    if {[$inst getOrient] eq "MX"} {
      set spine_middle [expr {max($spine_middle, [[$inst getBBox] yMax])}]
    }
  }
}
if {[dict size $tiles] != 8} {
  utl::error FLW 40 "scan_stitch: expected 8 tiles, found [dict size $tiles]"
}
foreach inst [dict values $tiles] {
  if {[$inst getOrient] eq "R0"} {
    set spine_middle [expr {($spine_middle + [[$inst getBBox] yMin]) / 2}]
    break
  }
}

# --------------------------------------------------------------------------
# Top flops by clock and nearest tile
# --------------------------------------------------------------------------
set segments {}
set host_segment {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq "host_clk"} {
    lappend host_segment [list $inst $x]
    continue
  }
  if {$clock ne "clk"} {
    utl::error FLW 43 "scan_stitch: [$inst getName] is clocked from '$clock', neither clk nor host_clk"
  }
  set nearest 0
  set distance inf
  dict for {index tile} $tiles {
    set box [$tile getBBox]
    if {($y < $spine_middle) != ([$tile getOrient] eq "MX")} continue
    set offset [expr {abs($x - ([$box xMin] + [$box xMax]) / 2.0)}]
    if {$offset < $distance} {
      set nearest $index
      set distance $offset
    }
  }
  dict lappend segments $nearest [list $inst $x]
}

# --------------------------------------------------------------------------
# Stitch from each tile's last chain towards the ports at the west end
# --------------------------------------------------------------------------
proc chain_flops {block previous flops} {
  upvar stitched stitched
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN]]
    incr stitched
  }
  return $previous
}

# East to west, with synchronizer first stages at the head of a segment so
# that none of them ends a chain
proc chain_order {flops} {
  set first {}
  set rest  {}
  foreach flop [lsort -integer -decreasing -index 1 $flops] {
    if {[string match *stage1* [[lindex $flop 0] getName]]} {
      lappend first $flop
    } else {
      lappend rest $flop
    }
  }
  return [concat $first $rest]
}

set stitched 0
dict for {index tile} $tiles {
  set tile_out [$tile findITerm "scan_out\[3\]"]
  set port_net [$tile_out getNet]
  $tile_out disconnect
  set previous [odb::dbNet_create $block "[$tile getName]_scan_out"]
  $tile_out connect $previous
  lassign [$tile_out getAvgXY] -> pin_x pin_y

  set segment {}
  if {[dict exists $segments $index]} {
    set segment [chain_order [dict get $segments $index]]
  }

  # Chain 0 takes the host_clk flops first, so that it ends on a clk flop
  # as its port is timed. The clk lockup latch holds the tile's last bit for
  # the host_clk flops, and a host_clk lockup latch holds the last host bit
  # for the clk flops behind them.
  if {$index == 0 && [llength $host_segment]} {
    set host_order [chain_order $host_segment]
    set previous [add_lockup $block $lockup_master "scan_lockup_$index" clk $previous $pin_x $pin_y]
    set previous [chain_flops $block $previous $host_order]
    if {[llength $segment]} {
      lassign [[lindex $host_order end 0] getLocation] x y
      set previous [add_lockup $block $lockup_master scan_lockup_host host_clk $previous $x $y]
    }
  } elseif {[llength $segment]} {
    set previous [add_lockup $block $lockup_master "scan_lockup_$index" clk $previous $pin_x $pin_y]
  }
  set previous [chain_flops $block $previous $segment]

  # The port and whatever buffers it move from the tile onto the chain's end
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm [$port_net getBTerms] {
    $bterm connect $previous
  }
  odb::dbNet_destroy $port_net
  utl::info FLW 41 "scan_stitch: chain $index holds [llength $segment] top flops behind [$tile getName]"
}
utl::info FLW 42 "scan_stitch: $stitched top flops stitched, [llength $host_segment] of them on host_clk"
