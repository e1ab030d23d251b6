# ==========================================================================
# seq_top.toml : sign-off configuration of the sequencer top
# ==========================================================================

include = ["signoff/seq_top.limits.toml", "signoff/seq_top.bumps.toml"]
design  = "designs/seq_top.json"

[files]
synth = "build/seq_top/results/asap7/seq_top/base/1_2_yosys.v"
odb   = "build/seq_top/results/asap7/seq_top/base/6_final.odb"
gds   = "build/seq_top/results/asap7/seq_top/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/seq_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/seq_top.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "seq_tile"
lef  = "build/seq_tile/abstract/seq_tile.lef"
gds  = "build/seq_tile/results/asap7/seq_tile/base/6_final.gds"
lib  = { slow = "build/seq_tile/abstract/seq_tile_WC.lib", typical = "build/seq_tile/abstract/seq_tile_TC.lib", fast = "build/seq_tile/abstract/seq_tile_BC.lib" }

# Scan ports: the tester's share of the period in each mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["scan_*", "meas_*", "sync_*", "cw_*", "host_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches join the tiles' scan chains to the top's"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# A stuck bit in the SRAM model must fail the BIST run
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench:run/test=bist"
