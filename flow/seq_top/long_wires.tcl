# ==========================================================================
# long_wires.tcl : repeaters on the top's long wires
# ==========================================================================

# The tiles' timing views give their input pins no slew limit and a check
# that ignores slew, and the resizer's own length limit, derived from the
# estimated wire resistance, let single wires of 250 um and more run along
# the spine to a tile's scan input: 556 ps of slew at the pin after global
# routing, and 879 ps in flat timing of the routed design. Wires to the
# tiles and SRAMs are therefore cut at a fixed length, which keeps the far
# end's slew under the 256 ps that repair aims at (320 ps less 20%).
set long_wire_um 120
repair_design -max_wire_length $long_wire_um -slew_margin 20 -cap_margin 20
utl::info FLW 70 "long_wires: repair with a wire length limit of $long_wire_um um"
