# Sialkota-SEQ

Sialkota-SEQ is the timed instruction sequencer of a qubit control processor,
implemented in ASAP7 at 850 MHz. A two-channel tile, `seq_tile`, is hardened
once and placed eight times under the top, `seq_top`, which adds eight
256 x 64 instruction SRAMs, the host bridge, memory BIST, the broadcast of
measurement results and sync, and the retiming of codewords to the waveform
generators. Each channel runs an RV32E core that issues codewords stamped
with a 48-bit time into an event queue, which releases them when the tile's
timeline reaches their stamp.

![Placed top: eight tiles in two rows, SRAM pairs in the spine](runs/seq_top_placed.png)

The design is **not signed off**. Both levels are placed at full size on
their designed floorplans. Clock trees, routing, GDS and the whole sign-off
run are the next work, and every open item is listed in `signoff/pending`.
The queue depth stays at 16 entries for now, although 20 comes nearest the
planned tile size (see `runs/tile_trial_synthesis.rst`).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that gave it. Figures of the top
rest on the SRAM's typical-only view and the tile's placed abstract, so they
are estimates.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock at SS, tile, placed | 1.176 ns, WNS >= -59 ps at placement | WNS +79 ps, TNS 0 | tile placement (c9e08c2) |
| Core clock at SS, top, placed | 1.176 ns, WNS >= -59 ps at placement | WNS +154 ps (estimate) | top placement (99be5a7) |
| Hold at FF | >= 0 | tile -9.8 ps with ideal clocks, before the tree | tile placement (c9e08c2) |
| Throughput | <= 2.0 cycles per event | 2.0 | bench `workload` (cd20b7a) |
| Feedback latency | <= 14 cycles | 13 | bench `feedback` (cd20b7a) |
| Skew | 80 ps tile, 100 ps chip | not measured yet | |
| Static IR drop | 3% at 1.25 x power-virus power | not measured yet | |
| SLVT share | <= 28% of cells | tile 21.9% placed; top 37.2% of its own cells placed (open) | tile placement (c9e08c2), top placement (99be5a7) |
| Tile outline | about 1.25:1 at 60% | 92.0 x 74.3 um, 58.6% | tile placement (c9e08c2) |
| Channels between tiles | <= 12 um | 4.32 um | top placement (99be5a7) |
| Tile cells | 29,000 planned | 27,913 at queue depth 16 | tile synthesis (4e7f014) |
| Mutants caught | 26 of 30 and 14 of 20 per level | tile 30 and 20, top 29 and 20 | CI dry run (5523254) |

## Known gaps in verification

The following are not tested or not measured yet, and stand open:

- The late counters' saturation at 0xFFFF, which needs 65,535 late events.
- The bound of 4 cycles from a halt to `tile_idle`, which the top's pins
  cannot show; the testbench reads `IDLE` after the halt write instead.
- A push in the exact cycle of a `REARM`.
- The scan shift check runs in Verilator, which has two states, so an
  unknown value on a chain at power-up is not seen there.
- The EX path to `imem_addr` arrives at about 1,040 ps at placement,
  against the plan's estimate of 750 ps; it meets the period at placement,
  and routed timing is not yet known.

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
