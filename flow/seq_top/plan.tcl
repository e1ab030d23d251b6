# ==========================================================================
# plan.tcl : floorplan dimensions of the top
# ==========================================================================

# --------------------------------------------------------------------------
# Margins (um)
# --------------------------------------------------------------------------
set ::plan_tile_channel 4.32
set ::plan_spine_halo   7.56
set ::plan_pair_column  10.8
set ::plan_row_height   0.27
set ::plan_site_width   0.054
set ::plan_pin_margin   1.0

# Sites (0.054 um), M3 tracks (0.036) and M5 tracks (0.048) coincide every
# 0.432 um. A tile column placed off that grid left a tile's M5 pin between
# the top's tracks, with no access point (DRT-0073).
set ::plan_column_grid  0.432

# --------------------------------------------------------------------------
# Layout from the macro sizes
# --------------------------------------------------------------------------
# Tiles 0 to 3 form the north row and 4 to 7 the south row, with column k
# holding tiles k and k+4. The spine between the rows is one SRAM high plus
# a halo on each side, and starts on a row boundary. The die is rounded up
# to whole rows and sites, since the core fills it. The SRAM pair of
# column k is centred under the tiles' imem_ pins, with the north tile's
# SRAM west of the mux column and the south tile's SRAM east of it.
proc plan_layout {tile_width tile_height ram_width ram_height imem_center} {
  set row  $::plan_row_height
  set site $::plan_site_width

  set spine_bottom [expr {ceil($tile_height / $row - 1e-6) * $row}]
  set spine_height [expr {ceil(($ram_height + 2 * $::plan_spine_halo) / $row - 1e-6) * $row}]
  set spine_top    [expr {$spine_bottom + $spine_height}]
  set ram_y        [expr {$spine_bottom + ($spine_height - $ram_height) / 2}]

  set grid  $::plan_column_grid
  set pitch [expr {ceil(($tile_width + $::plan_tile_channel) / $grid - 1e-6) * $grid}]
  dict set plan die_width  [expr {ceil((3 * $pitch + $tile_width) / $site - 1e-6) * $site}]
  dict set plan die_height [expr {ceil(($spine_top + $tile_height) / $row - 1e-6) * $row}]
  dict set plan spine      [list $spine_bottom $spine_top]

  for {set column 0} {$column < 4} {incr column} {
    set x      [expr {$column * $pitch}]
    set center [expr {$x + $imem_center}]
    set north  $column
    set south  [expr {$column + 4}]

    dict set plan tile $north [list $x $spine_top R0]
    dict set plan tile $south [list $x 0.0 MX]

    dict set plan ram $north [list [expr {$center - $::plan_pair_column / 2 - $ram_width}] $ram_y R180]
    dict set plan ram $south [list [expr {$center + $::plan_pair_column / 2}] $ram_y R0]
  }
  return $plan
}
