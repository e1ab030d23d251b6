# ==========================================================================
# tile_trunk.tcl : balanced clock trunk to the tiles' clk pins
# ==========================================================================

set block         [ord::get_db_block]
set micron        [expr {double([$block getDbUnitsPerMicron])}]
set trunk_master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeater_span 100.0

proc add_clock_buffer {block master name input x y} {
  set micron [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A straight wire with a repeater every repeater_span um
proc add_clock_wire {block master name input x0 y0 x1 y1 span} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {int(ceil($length / $span))}]
  set net $input
  for {set step 1} {$step < $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    set net [add_clock_buffer $block $master "${name}_repeater_$step" $net \
      [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
  }
  return [add_clock_buffer $block $master $name $net $x1 $y1]
}

# --------------------------------------------------------------------------
# Columns and the spine's middle
# --------------------------------------------------------------------------
set spine_bottom 0.0
set spine_top    inf
set columns {}
foreach name $::tile_clock_pins {
  set inst [$block findInst $name]
  if {![regexp {u_tile_(\d+)$} $name -> index]} {
    utl::error FLW 65 "tile_trunk: cannot number $name"
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax] / $micron)}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin] / $micron)}]
  }
  dict lappend columns [expr {$index % 4}] [$inst findITerm clk]
}
set middle [expr {($spine_bottom + $spine_top) / 2}]

# The mux column of a tile column lies between its two SRAMs
set column_x {}
foreach column [lsort -integer [dict keys $columns]] {
  set west {}
  set east {}
  foreach index [list $column [expr {$column + 4}]] {
    set box [[$block findInst "u_ram_$index/u_macro"] getBBox]
    lappend west [expr {[$box xMax] / $micron}]
    lappend east [expr {[$box xMin] / $micron}]
  }
  lappend column_x [expr {([tcl::mathfunc::min {*}$west] + [tcl::mathfunc::max {*}$east]) / 2}]
}
if {[llength $column_x] != 4} {
  utl::error FLW 66 "tile_trunk: expected 4 tile columns, found [llength $column_x]"
}

# --------------------------------------------------------------------------
# Root at the clk port
# --------------------------------------------------------------------------
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] -> port_x port_y
set port_x [expr {$port_x / $micron}]
set port_y [expr {$port_y / $micron}]
set clock_net [$port getNet]

set root_x [expr {$port_x + 1.0}]
set root [add_clock_buffer $block $trunk_master clk_tile_root $clock_net $root_x $port_y]

# --------------------------------------------------------------------------
# Trunk, halves and columns
# --------------------------------------------------------------------------
# The tiles' clk pins face the spine in pairs, one pair per column. The
# trunk runs along the middle of the spine to one buffer between the two
# columns of each half, and on to one buffer per column in its mux column,
# which drives both tiles. Wires of one level have equal length, so the tree
# is balanced by its shape, and the balance after it sets the arrival.
set center_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set trunk [add_clock_wire $block $trunk_master clk_tile_trunk $root $root_x $port_y $center_x $middle $repeater_span]

foreach half {0 1} {
  set first  [lindex $column_x [expr {2 * $half}]]
  set second [lindex $column_x [expr {2 * $half + 1}]]
  set half_x [expr {($first + $second) / 2}]
  set half_net [add_clock_wire $block $trunk_master "clk_tile_half_$half" $trunk $center_x $middle $half_x $middle $repeater_span]

  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set x [lindex $column_x $column]
    set column_net [add_clock_wire $block $trunk_master "clk_tile_column_$column" $half_net $half_x $middle $x $middle $repeater_span]
    foreach pin [dict get $columns $column] {
      $pin connect $column_net
    }
  }
}
utl::info FLW 67 [format "tile trunk from (%.1f, %.1f) over columns at %s um" $root_x $port_y \
  [join [lmap x $column_x {format %.1f $x}] ", "]]
