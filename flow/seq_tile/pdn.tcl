# ==========================================================================
# pdn.tcl : tile power grid, M6 straps as supply pins
# ==========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps at the south band's pitch
# pdn_dense.tcl adds a set between these over the cores and queues.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 straps by band
# The core fences mark where the bands start. Straps are four times as dense
# over the cores' register files and the queue arrays, which draw the most
# current, as over the south band, which keeps its M6 tracks for the fetch
# bus and the feedback fanout. The keep-out's routing obstructions cut the
# straps at the northeast corner.
set block       [ord::get_db_block]
set units       [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set core_y      [expr {double([$core yMin]) / $units}]
set top_y       [expr {double([$core yMax]) / $units}]
set middle_y    [expr {double([[lindex [[$block findRegion u_core0] getBoundaries] 0] yMin]) / $units}]
set south_pitch 10.8
set dense_pitch 2.7

add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $south_pitch -offset 0.513 \
    -number_of_straps [expr {int(($middle_y - $core_y - 0.513) / $south_pitch) + 1}]
add_pdn_stripe -grid tile -layer M6 -width 0.16  -spacing 0.096 -pitch $dense_pitch \
    -offset [expr {$middle_y - $core_y + 0.513}] \
    -number_of_straps [expr {int(($top_y - $middle_y - 0.513 - 0.416) / $dense_pitch) + 1}]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
