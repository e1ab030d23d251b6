# Sialkota-SEQ

Sialkota-SEQ is the timed instruction sequencer of a qubit control processor,
implemented in ASAP7 at 850 MHz. A two-channel tile, `seq_tile`, is hardened
once and placed eight times under the top, `seq_top`, which adds eight
256 x 64 instruction SRAMs, the host bridge, memory BIST, the broadcast of
measurement results and sync, and the retiming of codewords to the waveform
generators. Each channel runs an RV32E core that issues codewords stamped
with a 48-bit time into an event queue, which releases them when the tile's
timeline reaches their stamp.

![Routed top, 396 x 212 um: eight tiles in two rows, SRAM pairs and the top's logic in the spine](runs/seq_top_routed.png)

Both levels are **signed off**: the tile (commit f30b6b4) and the top
(commit c9bdc53) each passed a whole sign-off run (SIGNOFF PASS, 27 and
30 checks). The tile reads setup +12.3 ps at SS and hold +14.8 ps at FF;
the top, on that tile, setup +45.9 ps at SS and hold +2.8 ps at FF, with
DRC, LVS, IR drop (1.23%) and electrical passed; the top's figures rest on
the SRAM's typical-only view and are estimates. The top's trim stage
mends its last hold misses by threshold voltage on the routed database
(`runs/top_route.rst` section 15). The project's own checks ran on both
sign-off runs; their figures are in the table below. Nothing is pending in
`signoff/pending`, open weaknesses are listed under known gaps, and RTL
freeze is declared below.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that gave it.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock at SS, tile | 1.176 ns, setup slack >= 0 | +12.3 ps | tile sign-off (f30b6b4) |
| Core clock at SS, top | 1.176 ns, setup slack >= 0 | +45.9 ps (estimate) | top sign-off (c9bdc53) |
| Hold at FF | >= 0 | tile +14.8 ps; top +2.8 ps (estimate) | tile sign-off (f30b6b4), top sign-off (c9bdc53) |
| Throughput | <= 2.0 cycles per event | 2.0 | bench `workload` (6d1138d) |
| Feedback latency | <= 14 cycles | 13 | bench `feedback`, own-feedback on the top sign-off (c9bdc53) |
| Skew, tile | <= 80 ps | 29.1 ps at SS, 30.2 ps at FF | tile final report (f30b6b4) |
| Skew, chip-wide | <= 100 ps | 84.6 ps flat with extracted parasitics, 31.9 ps within a tile; host_clk 38.4 ps (estimate) | own-skew on both sign-off runs (f30b6b4, c9bdc53) |
| Flat timing across the hierarchy | setup and hold >= 0 | func setup +12.3 ps at SS, hold +2.8 ps at FF; shift met (estimate) | own-flat on both sign-off runs (f30b6b4, c9bdc53) |
| Static IR drop | 3% at 1.25 x power-virus power | 1.79% (tile 0.20% + top 1.23% = 1.43% at the workload's power; estimate) | own-ir-sum on both sign-off runs (f30b6b4, c9bdc53) |
| Static IR drop, shares | tile 0.5%, top 1.9% | tile 0.20%, top 1.23% (estimate) | tile sign-off (f30b6b4), top sign-off (c9bdc53) |
| SLVT share | <= 28% of cells | tile 20.2% (6,776 of 33,616); top 2 cells (0.0%) | own-slvt on the final databases (f30b6b4, c9bdc53) |
| Tile outline | about 1.25:1 at 60% | 95.7 x 77.2 um (1.24:1), 60.0% at the floorplan, 69.2% routed | own-util (6d1138d), tile final report (f30b6b4) |
| Channels between tiles | <= 12 um | 4.536 um | top floorplan (6a031b5) |
| Tile cells | 29,000 planned | 29,217 at synthesis, queue depth 20 | tile synthesis (6d1138d) |
| Scan chains | every chain shifts | tile 4 x 1,290 flops; top 8 chains of 41,853 flops in all | own-scan on the final databases (tile f30b6b4, top c9bdc53) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI (6a031b5) |
| Mutants caught | 26 of 30 and 14 of 20 per level | tile 30 and 20, top 29 and 20 | CI (6a031b5) |

Figures of the top rest on the SRAM's typical-only view, so they are
estimates. The top's power at the workload is 74.0 mW (c9bdc53), 71.3 mW
of it in the SRAMs' typical-only view, and the tile's own 3.50 mW
(f30b6b4).

The tile's flow splits every net of more than 32 loads in its design
repair (`flow/common/fanout.tcl`), which took the two long register-file
read-select nets under the slew limit before routing; the routed tile is
then repaired by threshold voltage (`flow/seq_tile/eco.tcl`): eight cells
became their SLVT twin, which keeps every wire, and setup went from -5.8
to +12.3 ps. The top's clock leaves are split past the tree builder's
dummy loads, and a stage on the routed top (`clock_trim.tcl`) evens out
the clock arrivals and repairs slew, setup and hold by threshold voltage,
with no new wires. See `runs/tile_route.rst` section 9 and
`runs/top_route.rst` sections 12, 13 and 15.

## RTL freeze

The RTL is frozen from commit 6d1138d (queue depth 20). A later RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit message and in runs/.

## Known gaps in verification

The following are not tested or not measured yet, and stand open:

- The late counters' saturation at 0xFFFF, which needs 65,535 late events.
- The bound of 4 cycles from a halt to `tile_idle`, which the top's pins
  cannot show; the testbench reads `IDLE` after the halt write instead.
- A push in the exact cycle of a `REARM`.
- The scan shift check runs in Verilator, which has two states, so an
  unknown value on a chain at power-up is not seen there.
- The tile's detailed routing took 2 h 45 min on 8 threads, 2 h 22 min on
  12 and 2 h 4 min on 14 (about 14,000 violations after the first pass),
  from 69% utilization after the tree and the dense straps over the cores
  and queues.
- Both ECO stages decide their swaps in a session that extracts the routed
  database and apply them in another, since the extraction rewrites the
  wires that it reads; a repair that needs new wires on a routed database
  does not route yet.
- Both ECO sessions (`flow/common/eco_session.tcl`) read the constraints
  before their extraction, so the port budgets count from a reference
  register chosen on unextracted clock arrivals, where sign-off extracts
  first: on the top of 3a7638b the hold of `scan_in[0]` into tile 0 read
  -5.2 ps with the constraints first and +5.4 ps in sign-off's order, on
  one extraction. Register-to-register paths read alike in both.
- The top's hold repair after global routing ended at 19.7 ps, yet the
  database that the stage wrote, timed at FF alone, misses by up to
  5.4 ps, and detailed routing moved single paths by up to 22 ps more.
  Neither loss has been traced. The trim's hold pass mends them on the
  routed top (`runs/top_route.rst` section 15).
- The tile's ECO writes its swap list with `join`, so an instance name with
  an escaped separator would not read back; the top's trim writes one Tcl
  list a line. The tile's present swaps have no such name.
- The tile's timing view gives its input pins scalar setup and hold values
  and no slew limit, so the top's own timing cannot see slew at a tile pin;
  the top constrains slew on the whole design and flat timing checks the
  paths across the boundary.

## Build and test

The test command, which CI runs, is

    make -j3 --output-sync=target ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels (with the planted SRAM fault at the top), the tile's flow through
global placement with its constraint and supply checks, the early sign-off
run of the tile on its placed database and of the top on its synthesized
netlist, the floorplan check, the self-test of the project's own checks and
the four-state reset simulation. Other targets are listed in the following
table.

| Target | Result |
|---|---|
| `make` | both levels to GDS and the hand-off views |
| `make signoff` | the whole sign-off of the tile, then the top, and the project's own checks |
| `make place-tile`, `make place-top` | each level through placement |
| `make final-tile`, `make final-top` | each level routed, filled and streamed to GDS |
| `make tile-views`, `make top-views` | LEF, Liberty per corner, netlist, SPEF, GDS and SDC |
| `make own-checks` | the project's own checks on the final data |
| `make tile-abstract` | LEF and Liberty of the tile for the top |
| `make check-floorplan` | floorplan and scan targets of both levels |
| `make bump-sources-top` | the top's bump feed points for sign-off |

Builds go to `build/`, which may be a link to a cache folder. Every stage
reruns when the content of its inputs changes.

## Required tools

The sign-off is the installed `signoff` command (`signoff help`), configured
in `signoff/seq_tile.toml` and `signoff/seq_top.toml` with the specification's
locked limits. Only its SIGNOFF PASS signs a level off. The flow uses
OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `tile/` the tile, `top/` the top |
| `tb/` | the self-checking testbench, reference model and SRAM model |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow library, per level, and the CI targets |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface datasheet, design review, integration notes |
| `runs/` | the table of runs, run records and layout pictures |
| `scripts/`, `tests/` | the project's own checks and their cases |
