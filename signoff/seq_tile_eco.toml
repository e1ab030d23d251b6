# ==========================================================================
# seq_tile_eco.toml : sign-off of the tile's Release 1.2 ECO
# ==========================================================================

include = ["signoff/seq_tile.limits.toml", "signoff/seq_tile_eco.frozen.toml"]
design  = "designs/seq_tile_eco.json"

[files]
synth = "build/seq_tile/results/asap7/seq_tile/eco/1_2_yosys.v"
odb   = "build/seq_tile/results/asap7/seq_tile/eco/6_final.odb"
gds   = "build/seq_tile/results/asap7/seq_tile/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/seq_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/seq_tile.shift.sdc"]

# Tile port budgets: 60% of the period lies outside the tile
[[timing.port]]
name       = ["*"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Power over the power-virus window at the end of the workload run
[power]
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

# The instruction SRAM sits in the top; the bench reaches it through the top
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The tile's registers are at most 10 bits wide, and the register port
# ignores the upper bits of a write
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no tile register has a bit above 9, and writes to unnamed bits have no effect (Sialkota-SEQ sequencer: interface datasheet, section 4)"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# A push kept in the cycle of a REARM must fail the queue run. The ECO's
# sources are a patched copy, made again from the spoiled RTL.
[[fault]]
patch = "tests/cases/rearm_push_kept.patch"
build = "make eco-source"
fails = "bench:run/test=queue"

# ECO targets: no start cell moves, and the patch adds no more than its
# synthesized size and its repair (234 cells from the patched netlist with
# its 4 new clock leaves, and 89 buffers for scan hops, hold and slew, in
# the clean run of 7ee1a6e)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 350
