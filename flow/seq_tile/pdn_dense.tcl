# ==========================================================================
# pdn_dense.tcl : dense M5 straps over the cores and queue arrays
# ==========================================================================

# The base grid runs its vertical M5 straps at the south band's pitch over
# the whole tile. A second set midway between them, from the cores' band
# north, halves the pitch over the register files and the queue arrays.
# pdngen builds straps over the whole core, so a temporary M5 obstruction
# over the south band stops them there, as the keep-out's obstructions stop
# every strap at the northeast corner.
set block       [ord::get_db_block]
set tech        [ord::get_db_tech]
set core        [$block getCoreArea]
set middle_y    [[lindex [[$block findRegion u_core0] getBoundaries] 0] yMin]
set south_band  [odb::dbObstruction_create $block [$tech findLayer M5] \
                     [$core xMin] [$core yMin] [$core xMax] $middle_y]

# Dense M5 straps
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -existing
define_pdn_grid -name dense -voltage_domains CORE
add_pdn_stripe -grid dense -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_connect -grid dense -layers {M2 M5}
add_pdn_connect -grid dense -layers {M5 M6}
pdngen

odb::dbObstruction_destroy $south_band
